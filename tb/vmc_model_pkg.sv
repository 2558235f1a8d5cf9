// Bit-exact reference functions of the vertex lane and setup, for the testbench.
package vmc_model_pkg;
  // verilator lint_off UNUSEDSIGNAL

  // FORMATS
  localparam logic [31:0] QNAN = 32'h7FC0_0000;
  localparam int WIDE  = 600;
  localparam int FRAME = 298;            // exact sums are integers in units of 2^-298

  typedef logic [WIDE-1:0] wide_t;

  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        zero;                   // zero or flushed denormal
    logic        sign;
    logic [7:0]  exp;                    // biased, 0 unless finite nonzero
    logic [23:0] man;                    // with hidden bit, 0 unless finite nonzero
  } fp_fields_t;

  // DECODE AND ROUND
  function automatic fp_fields_t fp_unpack(input logic [31:0] v);
    fp_fields_t f;
    f.sign = v[31];
    f.nan  = (v[30:23] == 8'hFF) && (v[22:0] != 23'h0);
    f.inf  = (v[30:23] == 8'hFF) && (v[22:0] == 23'h0);
    f.zero = (v[30:23] == 8'h00);
    f.exp  = (f.nan || f.inf || f.zero) ? 8'h00 : v[30:23];
    f.man  = (f.nan || f.inf || f.zero) ? 24'h0 : {1'b1, v[22:0]};
    return f;
  endfunction

  function automatic int msb_index(input wide_t mag);
    for (int i = WIDE - 1; i >= 0; i--)
      if (mag[i]) return i;
    return -1;
  endfunction

  // Rounds sign * mag * 2^lsb to FP32. Tininess is judged after rounding to 24 bits with an
  // unbounded exponent, so a value that rounds up to 2^-126 is kept.
  function automatic logic [31:0] fp_round(input logic sign, input wide_t mag, input int lsb);
    int          msb;
    int          shift;
    int          expo;
    logic [24:0] sig;
    logic        half;
    logic        sticky;
    msb = msb_index(mag);
    if (msb < 0) return 32'h0;

    if (msb > 23) begin
      shift  = msb - 23;
      sig    = 25'(mag >> shift);
      half   = mag[shift-1];
      sticky = |(mag & ((wide_t'(1) << (shift - 1)) - wide_t'(1)));
      if (half && (sticky || sig[0])) sig = sig + 25'd1;
    end else begin
      sig = 25'(mag << (23 - msb));
    end

    expo = msb + lsb + 127;
    if (sig[24]) begin
      sig  = sig >> 1;
      expo = expo + 1;
    end
    if (expo < 1) return 32'h0;
    if (expo > 254) return {sign, 8'hFF, 23'h0};
    return {sign, expo[7:0], sig[22:0]};
  endfunction

  // EXACT TERMS
  function automatic wide_t product_term(input fp_fields_t a, input fp_fields_t b);
    logic [47:0] prod;
    if (a.zero || b.zero) return '0;
    prod = 48'(a.man) * 48'(b.man);
    return wide_t'(prod) << (int'(a.exp) + int'(b.exp) - 2);
  endfunction

  function automatic wide_t single_term(input fp_fields_t a);
    if (a.zero) return '0;
    return wide_t'(a.man) << (int'(a.exp) + 148);
  endfunction

  function automatic wide_t signed_term(input logic sign, input wide_t mag);
    return sign ? -mag : mag;
  endfunction

  // MULTIPLY
  function automatic logic [31:0] model_fmul(input logic [31:0] a, input logic [31:0] b);
    fp_fields_t fa;
    fp_fields_t fb;
    logic       sign;
    if ($isunknown({a, b})) return 'x;
    fa   = fp_unpack(a);
    fb   = fp_unpack(b);
    sign = a[31] ^ b[31];

    if (fa.nan || fb.nan) return QNAN;
    if ((fa.inf && fb.zero) || (fa.zero && fb.inf)) return QNAN;
    if (fa.inf || fb.inf) return {sign, 8'hFF, 23'h0};
    return fp_round(sign, product_term(fa, fb), -FRAME);
  endfunction

  // DOT PRODUCT
  function automatic logic [31:0] model_fdp(input logic [31:0] w, input logic [31:0] a, input logic [31:0] x,
                                            input logic [31:0] b, input logic [31:0] y);
    fp_fields_t fw;
    fp_fields_t fa;
    fp_fields_t fx;
    fp_fields_t fb;
    fp_fields_t fy;
    logic       ax_sign;
    logic       by_sign;
    logic       pos_inf;
    logic       neg_inf;
    wide_t      sum;
    if ($isunknown({w, a, x, b, y})) return 'x;
    fw = fp_unpack(w);
    fa = fp_unpack(a);
    fx = fp_unpack(x);
    fb = fp_unpack(b);
    fy = fp_unpack(y);
    ax_sign = a[31] ^ x[31];
    by_sign = b[31] ^ y[31];

    // specials
    if (fw.nan || fa.nan || fx.nan || fb.nan || fy.nan) return QNAN;
    if ((fa.inf && fx.zero) || (fa.zero && fx.inf)) return QNAN;
    if ((fb.inf && fy.zero) || (fb.zero && fy.inf)) return QNAN;
    pos_inf = (fw.inf && !w[31]) || ((fa.inf || fx.inf) && !ax_sign) || ((fb.inf || fy.inf) && !by_sign);
    neg_inf = (fw.inf &&  w[31]) || ((fa.inf || fx.inf) &&  ax_sign) || ((fb.inf || fy.inf) &&  by_sign);
    if (pos_inf && neg_inf) return QNAN;
    if (pos_inf) return 32'h7F80_0000;
    if (neg_inf) return 32'hFF80_0000;

    // exact sum, one rounding
    sum = signed_term(w[31], single_term(fw))
        + signed_term(ax_sign, product_term(fa, fx))
        + signed_term(by_sign, product_term(fb, fy));
    if (sum == '0) return 32'h0;
    return fp_round(sum[WIDE-1], signed_term(sum[WIDE-1], sum), -FRAME);
  endfunction

  // RECIPROCAL
  function automatic logic [31:0] model_recip(input logic [31:0] v);
    fp_fields_t  f;
    logic [7:0]  k;
    logic [15:0] t;
    logic [20:0] c0;
    logic [19:0] c1;
    logic [35:0] slope;
    logic [20:0] y0;
    logic [43:0] p_full;
    logic [31:0] p;
    logic [31:0] e;
    logic [52:0] y1;
    if ($isunknown(v)) return 'x;
    f = fp_unpack(v);

    if (f.nan) return QNAN;
    if (f.zero) return {v[31], 8'hFF, 23'h0};
    if (f.inf || f.exp >= 8'd253) return {v[31], 31'h0};

    // seed table entry
    k  = 8'd128 + {1'b0, v[22:16]};
    t  = v[15:0];
    c0 = 21'(((64'd1 << 28) / 64'(k) + 64'd1) / 64'd2);
    c1 = 20'(((64'd1 << 35) / (64'(k) * (64'(k) + 64'd1)) + 64'd1) / 64'd2);

    // seed and one Newton-Raphson step
    slope  = 36'(t) * 36'(c1);
    y0     = c0 - 21'(slope >> 23);
    p_full = 44'(f.man) * 44'(y0);
    p      = 32'(p_full >> 13);
    e      = 32'h8000_0000 - p;
    y1     = 53'(y0) * 53'(e);

    // truncate to 24 bits
    if (y1 >= (53'd1 << 50)) return {v[31], 8'd254 - f.exp, y1[49:27]};
    return {v[31], 8'd253 - f.exp, y1[48:26]};
  endfunction

  // Checks |r - 1/v| < ulp(r) exactly, for a normal v with |v| < 2^126. Any other v, or an r
  // that is not a normal number of the sign of v, gives 0.
  function automatic logic model_recip_within_bound(input logic [31:0] v, input logic [31:0] r);
    fp_fields_t   fv;
    fp_fields_t   fr;
    int           k;
    logic [319:0] prod;
    logic [319:0] target;
    logic [319:0] distance;
    logic [319:0] limit;
    if ($isunknown({v, r})) return 'x;
    fv = fp_unpack(v);
    fr = fp_unpack(r);
    if (fv.nan || fv.inf || fv.zero || fv.exp >= 8'd253) return 1'b0;
    if (fr.nan || fr.inf || fr.zero || (r[31] != v[31])) return 1'b0;

    // scale |r*v - 1| < (1 + 2^-7)*ulp(r)*|v| to integers
    k      = 300 - int'(fr.exp) - int'(fv.exp);
    prod   = 320'(48'(fr.man) * 48'(fv.man));
    limit  = 320'(fv.man);
    target = 320'd1;
    if (k >= 0) begin
      target = target << k;
    end else begin
      prod  = prod << (-k);
      limit = limit << (-k);
    end
    distance = (prod >= target) ? prod - target : target - prod;
    return (distance << 7) < (limit * 320'd129);
  endfunction

  // VIEWPORT AND SNAP
  function automatic logic [23:0] model_fixvp(input logic [31:0] n, input logic [31:0] s, input logic [31:0] o);
    fp_fields_t  fn;
    fp_fields_t  fs;
    fp_fields_t  fo;
    wide_t       bound;
    wide_t       p_mag;
    wide_t       o_mag;
    wide_t       sum;
    wide_t       mag;
    logic        sign;
    logic        half;
    logic        sticky;
    logic [31:0] q;
    if ($isunknown({n, s, o})) return 'x;
    fn = fp_unpack(n);
    fs = fp_unpack(s);
    fo = fp_unpack(o);

    if (fn.nan || fs.nan || fo.nan) return 24'h0;
    if ((fn.inf && fs.zero) || (fn.zero && fs.inf)) return 24'h0;

    // clamp both terms to 2^20
    bound = wide_t'(1) << (20 + FRAME);
    p_mag = (fn.inf || fs.inf) ? bound : product_term(fn, fs);
    o_mag = fo.inf ? bound : single_term(fo);
    if (p_mag > bound) p_mag = bound;
    if (o_mag > bound) o_mag = bound;

    // round to 1/256 pixel, ties to even
    sum    = signed_term(n[31] ^ s[31], p_mag) + signed_term(o[31], o_mag);
    sign   = sum[WIDE-1];
    mag    = signed_term(sign, sum);
    q      = 32'(mag >> (FRAME - 8));
    half   = mag[FRAME-9];
    sticky = |mag[FRAME-10:0];
    if (half && (sticky || q[0])) q = q + 32'd1;

    // saturate to 24 bits
    if (sign) return (q >= 32'h0080_0000) ? 24'h80_0000 : 24'(-q);
    return (q >= 32'h0080_0000) ? 24'h7F_FFFF : q[23:0];
  endfunction

  // INSIDE TESTS
  // Maps an FP32 value to an integer of the same order. With twice set it maps 2v, and any v of
  // exponent 254 maps to infinity.
  function automatic longint fp_order(input fp_fields_t f, input logic twice);
    longint mag;
    if (f.zero) mag = 0;
    else if (f.inf || (twice && f.exp == 8'd254)) mag = longint'(1) << 32;
    else mag = (longint'(f.exp) + longint'(twice)) * (longint'(1) << 23) + longint'(f.man[22:0]);
    return f.sign ? -mag : mag;
  endfunction

  function automatic logic [5:0] model_inside(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                              input logic [31:0] wp);
    fp_fields_t fx;
    fp_fields_t fy;
    fp_fields_t fz;
    fp_fields_t fw;
    longint     w2;
    logic [5:0] code;
    if ($isunknown({x, y, z, wp})) return 'x;
    fx = fp_unpack(x);
    fy = fp_unpack(y);
    fz = fp_unpack(z);
    fw = fp_unpack(wp);
    w2 = fp_order(fw, 1'b1);

    code[0] = !fw.nan && (fp_order(fw, 1'b0) > 0);
    code[1] = !fw.nan && !fx.nan && ( fp_order(fx, 1'b0) <= w2);
    code[2] = !fw.nan && !fx.nan && (-fp_order(fx, 1'b0) <= w2);
    code[3] = !fw.nan && !fy.nan && ( fp_order(fy, 1'b0) <= w2);
    code[4] = !fw.nan && !fy.nan && (-fp_order(fy, 1'b0) <= w2);
    code[5] = !fz.nan && (fp_order(fz, 1'b0) >= 0);
    return code;
  endfunction

  // AREA CONVERSION
  function automatic logic [31:0] model_int_to_fp(input logic signed [49:0] d);
    logic [49:0] mag;
    if ($isunknown(d)) return 'x;
    mag = d[49] ? 50'(-d) : 50'(d);
    return fp_round(d[49], wide_t'(mag), 0);
  endfunction

  // ONE COPY
  function automatic logic [1:0] model_copy(input logic [415:0] prim, input logic [255:0] state, input logic [3:0] view,
                                            input logic [1:0] version, input logic cull_back,
                                            output logic [255:0] record, output logic [383:0] clip_vertex);
    logic [31:0]        x [3];
    logic [31:0]        y [3];
    logic [31:0]        z [3];
    logic [31:0]        wp [3];
    logic [5:0]         code [3];
    logic [31:0]        r;
    logic signed [23:0] snap_x [3];
    logic signed [23:0] snap_y [3];
    logic signed [24:0] a0;
    logic signed [24:0] b0;
    logic signed [24:0] a1;
    logic signed [24:0] b1;
    logic signed [49:0] d;
    logic signed [23:0] min_x;
    logic signed [23:0] max_x;
    logic signed [23:0] min_y;
    logic signed [23:0] max_y;
    logic signed [16:0] sc_xmin;
    logic signed [16:0] sc_ymin;
    logic signed [16:0] sc_xmax;
    logic signed [16:0] sc_ymax;
    logic signed [16:0] xmin;
    logic signed [16:0] ymin;
    logic signed [16:0] xmax;
    logic signed [16:0] ymax;
    record      = '0;
    clip_vertex = '0;
    if ($isunknown({prim[415:400], prim[383:0], state, version, cull_back})) begin
      record      = 'x;
      clip_vertex = 'x;
      return 'x;
    end

    // lens-matched w and inside tests
    for (int k = 0; k < 3; k++) begin
      x[k]    = prim[128*k +: 32];
      y[k]    = prim[128*k+32 +: 32];
      z[k]    = prim[128*k+64 +: 32];
      wp[k]   = model_fdp(prim[128*k+96 +: 32], state[31:0], x[k], state[63:32], y[k]);
      code[k] = model_inside(x[k], y[k], z[k], wp[k]);
    end

    // clip decision
    if ((code[0] & code[1] & code[2]) != 6'h3F) begin
      if ((code[0] | code[1] | code[2]) != 6'h3F) return 2'd2;
      for (int k = 0; k < 3; k++) clip_vertex[128*k +: 128] = {wp[k], z[k], y[k], x[k]};
      return 2'd1;
    end

    // reciprocal, viewport and snap
    for (int k = 0; k < 3; k++) begin
      r         = model_recip(wp[k]);
      snap_x[k] = model_fixvp(model_fmul(x[k], r), state[95:64], state[159:128]);
      snap_y[k] = model_fixvp(model_fmul(y[k], r), state[127:96], state[191:160]);
    end

    // edges and doubled area
    a0 = 25'(snap_y[0]) - 25'(snap_y[1]);
    b0 = 25'(snap_x[1]) - 25'(snap_x[0]);
    a1 = 25'(snap_y[1]) - 25'(snap_y[2]);
    b1 = 25'(snap_x[2]) - 25'(snap_x[1]);
    d  = 50'(a0) * 50'(b1) - 50'(a1) * 50'(b0);

    // bounding box
    min_x = snap_x[0];
    max_x = snap_x[0];
    min_y = snap_y[0];
    max_y = snap_y[0];
    for (int k = 1; k < 3; k++) begin
      if (snap_x[k] < min_x) min_x = snap_x[k];
      if (snap_x[k] > max_x) max_x = snap_x[k];
      if (snap_y[k] < min_y) min_y = snap_y[k];
      if (snap_y[k] > max_y) max_y = snap_y[k];
    end
    sc_xmin = 17'(state[205:192]);
    sc_ymin = 17'(state[221:208]);
    sc_xmax = 17'(state[237:224]);
    sc_ymax = 17'(state[253:240]);
    xmin = (17'(min_x >>> 8) > sc_xmin) ? 17'(min_x >>> 8) : sc_xmin;
    ymin = (17'(min_y >>> 8) > sc_ymin) ? 17'(min_y >>> 8) : sc_ymin;
    xmax = (17'(max_x >>> 8) < sc_xmax) ? 17'(max_x >>> 8) : sc_xmax;
    ymax = (17'(max_y >>> 8) < sc_ymax) ? 17'(max_y >>> 8) : sc_ymax;

    // culls
    if (d == 50'sd0) return 2'd3;
    if (d < 50'sd0 && cull_back) return 2'd3;
    if (xmin > xmax || ymin > ymax) return 2'd3;

    // record
    record[23:0]    = snap_x[0];
    record[47:24]   = snap_y[0];
    record[72:48]   = a0;
    record[97:73]   = b0;
    record[122:98]  = a1;
    record[147:123] = b1;
    record[179:148] = model_int_to_fp(d);
    record[193:180] = xmin[13:0];
    record[207:194] = ymin[13:0];
    record[221:208] = xmax[13:0];
    record[235:222] = ymax[13:0];
    record[251:236] = prim[415:400];
    record[252]     = d > 50'sd0;
    record[254:253] = version;
    return 2'd0;
  endfunction

  // verilator lint_on UNUSEDSIGNAL
endpackage

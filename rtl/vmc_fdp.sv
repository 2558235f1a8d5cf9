// Fused dot product w + A*x + B*y, rounded once to FP32.
module vmc_fdp
  import vmc_fp_pkg::*;
#(
  parameter int MUL_SHARE = vmc_pkg::MUL_SHARE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [31:0] in_w,
  input  logic [31:0] in_a,
  input  logic [31:0] in_x,
  input  logic [31:0] in_b,
  input  logic [31:0] in_y,
  output logic        out_valid,
  output logic [31:0] out_w        // 4 + MUL_SHARE cycles after in_valid
);

  localparam int DEPTH = MUL_SHARE + 4;

  // The terms are aligned in a 103-bit window: a sticky slot in bit 0, the window in bits 1 to 99 with
  // product bit 47 of the largest term (the anchor) at bit 99, and headroom in bits 100 to 102. When the
  // second term lies more than CLAMP places down, the second and third terms are moved up together;
  // their sum keeps its sign and stays below the anchor's last bit, so the rounding is unchanged. Only
  // the third term can then lose bits, and one sticky bit of its sign keeps the rounding exact. When
  // the anchor and the second term cancel exactly, the third term is taken alone.
  localparam int WINDOW = 103;
  localparam int CLAMP  = 49;
  localparam int LOW    = 52;      // window bit of product bit 0 at no shift
  localparam int COPIES = 4;       // register copies of each shift amount, for fan-out

  // VALIDS AND CLOCK GATES
  logic [DEPTH:0]   valid;
  logic [DEPTH-1:0] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[DEPTH:1] <= '0;
    end else begin
      valid[DEPTH:1] <= valid[DEPTH-1:0];
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_gate
    vmc_icg u_icg (
      .clk     (clk),
      .en      (valid[k]),
      .test_en (test_en),
      .gclk    (stage_clk[k])
    );
  end

  assign out_valid = valid[DEPTH];

  // STAGE 1: PRODUCTS, EXPONENTS, SPECIAL CASES
  logic        zero_w;
  logic        zero_a;
  logic        zero_x;
  logic        zero_b;
  logic        zero_y;
  logic        inf_ax;
  logic        inf_by;
  logic        inf_w;
  logic        sign_ax;
  logic        sign_by;
  logic        inf_positive;
  logic        inf_negative;
  logic        any_nan;
  logic [9:0]  k0;
  logic [9:0]  k1;
  logic [9:0]  k2;

  assign zero_w  = is_zero(in_w);
  assign zero_a  = is_zero(in_a);
  assign zero_x  = is_zero(in_x);
  assign zero_b  = is_zero(in_b);
  assign zero_y  = is_zero(in_y);
  assign inf_ax  = is_inf(in_a) | is_inf(in_x);
  assign inf_by  = is_inf(in_b) | is_inf(in_y);
  assign inf_w   = is_inf(in_w);
  assign sign_ax = in_a[31] ^ in_x[31];
  assign sign_by = in_b[31] ^ in_y[31];

  assign inf_positive = (inf_ax & ~sign_ax) | (inf_by & ~sign_by) | (inf_w & ~in_w[31]);
  assign inf_negative = (inf_ax & sign_ax) | (inf_by & sign_by) | (inf_w & in_w[31]);
  assign any_nan      = is_nan(in_w) | is_nan(in_a) | is_nan(in_x) | is_nan(in_b) | is_nan(in_y)
                      | (is_inf(in_a) & zero_x) | (zero_a & is_inf(in_x))
                      | (is_inf(in_b) & zero_y) | (zero_b & is_inf(in_y))
                      | (inf_positive & inf_negative);

  // Term exponents: product bit 0 weighs 2^(k - 302), with w placed at product bits 47 to 24; zero terms get 0
  assign k0 = zero_w ? 10'd0 : 10'(in_w[30:23]) + 10'd128;
  assign k1 = (zero_a | zero_x) ? 10'd0 : 10'(in_a[30:23]) + 10'(in_x[30:23]) + 10'd2;
  assign k2 = (zero_b | zero_y) ? 10'd0 : 10'(in_b[30:23]) + 10'(in_y[30:23]) + 10'd2;

  logic [47:0] s1_ax_sum;
  logic [47:0] s1_ax_carry;
  logic [47:0] s1_by_sum;
  logic [47:0] s1_by_carry;
  logic [23:0] s1_sig_w;
  logic [9:0]  s1_k0;
  logic [9:0]  s1_k1;
  logic [9:0]  s1_k2;
  logic [10:0] s1_d01;
  logic [10:0] s1_d02;
  logic [10:0] s1_d12;
  logic [10:0] s1_d10;
  logic [10:0] s1_d20;
  logic [10:0] s1_d21;
  logic [2:0]  s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_negative;

  always_ff @(posedge stage_clk[0]) begin
    s1_sig_w        <= significand(in_w);
    s1_k0           <= k0;
    s1_k1           <= k1;
    s1_k2           <= k2;
    s1_d01          <= 11'(k0) - 11'(k1);
    s1_d02          <= 11'(k0) - 11'(k2);
    s1_d12          <= 11'(k1) - 11'(k2);
    s1_d10          <= 11'(k1) - 11'(k0);
    s1_d20          <= 11'(k2) - 11'(k0);
    s1_d21          <= 11'(k2) - 11'(k1);
    s1_sign         <= {sign_by, sign_ax, in_w[31]};
    s1_nan          <= any_nan;
    s1_inf          <= inf_positive | inf_negative;
    s1_inf_negative <= inf_negative;
  end

  if (MUL_SHARE == 1) begin : g_two_multipliers
    logic [47:0] ax_sum;
    logic [47:0] ax_carry;
    logic [47:0] by_sum;
    logic [47:0] by_carry;

    vmc_mul #(.A_W(24), .B_W(24)) u_mul_ax (
      .en           (in_valid),
      .a            (significand(in_a)),
      .b            (significand(in_x)),
      .addend_sum   ('0),
      .addend_carry ('0),
      .sum          (ax_sum),
      .carry        (ax_carry)
    );

    vmc_mul #(.A_W(24), .B_W(24)) u_mul_by (
      .en           (in_valid),
      .a            (significand(in_b)),
      .b            (significand(in_y)),
      .addend_sum   ('0),
      .addend_carry ('0),
      .sum          (by_sum),
      .carry        (by_carry)
    );

    always_ff @(posedge stage_clk[0]) begin
      s1_ax_sum   <= ax_sum;
      s1_ax_carry <= ax_carry;
      s1_by_sum   <= by_sum;
      s1_by_carry <= by_carry;
    end
  end else begin : g_shared_multiplier
    // A*x in the first cycle of a vertex from the ports, B*y in the second from registers
    logic [23:0] sig_b;
    logic [23:0] sig_y;
    logic [47:0] product_sum;
    logic [47:0] product_carry;

    always_ff @(posedge stage_clk[0]) begin
      sig_b <= significand(in_b);
      sig_y <= significand(in_y);
    end

    vmc_mul #(.A_W(24), .B_W(24)) u_mul (
      .en           (in_valid | valid[1]),
      .a            (valid[1] ? sig_b : significand(in_a)),
      .b            (valid[1] ? sig_y : significand(in_x)),
      .addend_sum   ('0),
      .addend_carry ('0),
      .sum          (product_sum),
      .carry        (product_carry)
    );

    always_ff @(posedge stage_clk[0]) begin
      s1_ax_sum   <= product_sum;
      s1_ax_carry <= product_carry;
    end

    always_ff @(posedge stage_clk[1]) begin
      s1_by_sum   <= product_sum;
      s1_by_carry <= product_carry;
    end
  end

  // STAGE 2: PRODUCT SUMS, ROLES, SHIFT AMOUNTS
  localparam int S2 = MUL_SHARE;

  logic [47:0] m0;
  logic [47:0] m1;
  logic [47:0] m2;
  logic        ge01;
  logic        ge02;
  logic        ge12;
  logic        anchor0;
  logic        anchor1;
  logic        anchor2;
  logic        p012;
  logic        p021;
  logic        p102;
  logic        p120;
  logic        p201;
  logic        p210;
  logic [2:0]  sel_a;
  logic [2:0]  sel_b;
  logic [2:0]  sel_c;
  logic [10:0] d_mid;
  logic [10:0] d_low;
  logic [5:0]  sh_mid;
  logic [10:0] sh_min_full;
  logic [6:0]  sh_min;

  assign m0 = {s1_sig_w, 24'd0};
  assign m1 = s1_ax_sum + s1_ax_carry;
  assign m2 = s1_by_sum + s1_by_carry;

  // Roles: anchor a, second b, third c, named by the permutation abc
  assign ge01    = ~s1_d01[10];
  assign ge02    = ~s1_d02[10];
  assign ge12    = ~s1_d12[10];
  assign anchor0 = ge01 & ge02;
  assign anchor1 = ~anchor0 & ge12;
  assign anchor2 = ~anchor0 & ~ge12;
  assign p012    = anchor0 & ge12;
  assign p021    = anchor0 & ~ge12;
  assign p102    = anchor1 & ge02;
  assign p120    = anchor1 & ~ge02;
  assign p201    = anchor2 & ge01;
  assign p210    = anchor2 & ~ge01;

  assign sel_a = {anchor2, anchor1, anchor0};
  assign sel_b = {p021 | p120, p012 | p210, p102 | p201};
  assign sel_c = {p012 | p102, p021 | p201, p120 | p210};

  assign d_mid = ({11{p012}} & s1_d01) | ({11{p021}} & s1_d02) | ({11{p102}} & s1_d10)
               | ({11{p120}} & s1_d12) | ({11{p201}} & s1_d20) | ({11{p210}} & s1_d21);
  assign d_low = ({11{p012}} & s1_d12) | ({11{p021}} & s1_d21) | ({11{p102}} & s1_d02)
               | ({11{p120}} & s1_d20) | ({11{p201}} & s1_d01) | ({11{p210}} & s1_d10);

  assign sh_mid      = (d_mid > 11'(CLAMP)) ? 6'(CLAMP) : d_mid[5:0];
  assign sh_min_full = d_low + 11'(sh_mid);
  assign sh_min      = (sh_min_full > 11'd127) ? 7'd127 : sh_min_full[6:0];

  logic [47:0]            s2_m_a;
  logic [47:0]            s2_m_b;
  logic [47:0]            s2_m_c;
  logic [COPIES-1:0][5:0] s2_sh_mid;
  logic [COPIES-1:0][6:0] s2_sh_min;
  logic                   s2_mid_zero;
  logic                   s2_mid_one;
  logic                   s2_neg_b;
  logic                   s2_neg_c;
  logic                   s2_sign_a;
  logic                   s2_sign_c;
  logic [9:0]             s2_k_a;
  logic [9:0]             s2_k_c;
  logic                   s2_nan;
  logic                   s2_inf;
  logic                   s2_inf_negative;

  always_ff @(posedge stage_clk[S2]) begin
    s2_m_a          <= ({48{sel_a[0]}} & m0) | ({48{sel_a[1]}} & m1) | ({48{sel_a[2]}} & m2);
    s2_m_b          <= ({48{sel_b[0]}} & m0) | ({48{sel_b[1]}} & m1) | ({48{sel_b[2]}} & m2);
    s2_m_c          <= ({48{sel_c[0]}} & m0) | ({48{sel_c[1]}} & m1) | ({48{sel_c[2]}} & m2);
    s2_sh_mid       <= {COPIES{sh_mid}};
    s2_sh_min       <= {COPIES{sh_min}};
    s2_mid_zero     <= d_mid == 11'd0;
    s2_mid_one      <= d_mid == 11'd1;
    s2_neg_b        <= |(sel_b & s1_sign) ^ |(sel_a & s1_sign);
    s2_neg_c        <= |(sel_c & s1_sign) ^ |(sel_a & s1_sign);
    s2_sign_a       <= |(sel_a & s1_sign);
    s2_sign_c       <= |(sel_c & s1_sign);
    s2_k_a          <= ({10{sel_a[0]}} & s1_k0) | ({10{sel_a[1]}} & s1_k1) | ({10{sel_a[2]}} & s1_k2);
    s2_k_c          <= ({10{sel_c[0]}} & s1_k0) | ({10{sel_c[1]}} & s1_k1) | ({10{sel_c[2]}} & s1_k2);
    s2_nan          <= s1_nan;
    s2_inf          <= s1_inf;
    s2_inf_negative <= s1_inf_negative;
  end

  // STAGE 3: ALIGNMENT AND CARRY-SAVE SUM
  localparam int S3 = MUL_SHARE + 1;

  logic [WINDOW-1:0] term_a;
  logic [WINDOW-1:0] term_b;
  logic [WINDOW-1:0] term_c;
  logic [WINDOW-1:0] shifted_c;
  logic [47:0]       lost_c;
  logic              sticky_c;
  logic              cancel;
  logic              negate_b;
  logic              negate_c;
  logic [WINDOW-1:0] addend_a;
  logic [WINDOW-1:0] addend_b;
  logic [WINDOW-1:0] addend_c;
  logic [WINDOW-1:0] majority;

  assign term_a = WINDOW'({s2_m_a, LOW'(0)});

  vmc_shifter #(.W(WINDOW), .S_W(6), .COPIES(COPIES)) u_shift_b (
    .in     (WINDOW'({s2_m_b, LOW'(0)})),
    .amount (s2_sh_mid),
    .out    (term_b)
  );

  vmc_shifter #(.W(WINDOW), .S_W(7), .COPIES(COPIES)) u_shift_c (
    .in     (WINDOW'({s2_m_c, LOW'(0)})),
    .amount (s2_sh_min),
    .out    (shifted_c)
  );

  // Bits of the third term that fall below the window
  for (genvar k = 0; k < 48; k++) begin : g_lost
    assign lost_c[k] = s2_m_c[k] & (s2_sh_min[k % COPIES] > 7'(k + LOW - 1));
  end

  assign sticky_c = |lost_c;
  assign term_c   = {shifted_c[WINDOW-1:1], sticky_c};

  // Exact cancellation of anchor and second term, also where a product with bit 47 clear sits one higher
  assign cancel = s2_neg_b
                & ((s2_mid_zero & (s2_m_a == s2_m_b))
                 | (s2_mid_one & ~s2_m_a[47] & (s2_m_b == {s2_m_a[46:0], 1'b0})));

  assign negate_b = s2_neg_b & ~cancel;
  assign negate_c = s2_neg_c & ~cancel;
  assign addend_a = cancel ? '0 : term_a;
  assign addend_b = cancel ? '0 : (term_b ^ {WINDOW{negate_b}});
  assign addend_c = cancel ? WINDOW'({s2_m_c, LOW'(0)}) : (term_c ^ {WINDOW{negate_c}});
  assign majority = (addend_a & addend_b) | (addend_a & addend_c) | (addend_b & addend_c);

  logic [WINDOW-1:0] s3_sum;
  logic [WINDOW-1:0] s3_carry;
  logic              s3_any_negated;
  logic              s3_sign;
  logic [9:0]        s3_k;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_negative;

  // A negated term is its complement plus one. With both negated, one +1 fills the free low bit of the
  // carry word and the other is left out, so with any negated term sum + carry is the total minus one.
  always_ff @(posedge stage_clk[S3]) begin
    s3_sum          <= addend_a ^ addend_b ^ addend_c;
    s3_carry        <= {majority[WINDOW-2:0], negate_b & negate_c};
    s3_any_negated  <= negate_b | negate_c;
    s3_sign         <= cancel ? s2_sign_c : s2_sign_a;
    s3_k            <= cancel ? s2_k_c : s2_k_a;
    s3_nan          <= s2_nan;
    s3_inf          <= s2_inf;
    s3_inf_negative <= s2_inf_negative;
  end

  // STAGE 4: ADDITION, LEADING-ZERO ANTICIPATION, COARSE SHIFT
  // With a negated term the total is sum_inc, and a negative total has the magnitude ~sum

  localparam int S4 = MUL_SHARE + 2;

  logic [WINDOW-1:0] total;
  logic [WINDOW-1:0] total_inc;
  logic              negative;
  logic [WINDOW-1:0] magnitude;
  logic [WINDOW-1:0] t_bits;
  logic [WINDOW-1:0] g_bits;
  logic [WINDOW-1:0] z_bits;
  logic [WINDOW-1:0] indicator;
  logic [6:0]        lead_zeros;

  vmc_compound_add #(.W(WINDOW)) u_add (
    .a       (s3_sum),
    .b       (s3_carry),
    .sum     (total),
    .sum_inc (total_inc)
  );

  assign negative  = s3_any_negated & total_inc[WINDOW-1];
  assign magnitude = !s3_any_negated ? total : (total_inc[WINDOW-1] ? ~total : total_inc);

  // The leading one of the indicator is at the leading digit of the magnitude or within one place of it
  assign t_bits = s3_sum ^ s3_carry;
  assign g_bits = s3_sum & s3_carry;
  assign z_bits = ~(s3_sum | s3_carry);

  assign indicator = ({1'b0, t_bits[WINDOW-1:1]}
                     & ((g_bits & ~{z_bits[WINDOW-2:0], 1'b1}) | (z_bits & ~{g_bits[WINDOW-2:0], 1'b0})))
                   | (~{1'b0, t_bits[WINDOW-1:1]}
                     & ((z_bits & ~{z_bits[WINDOW-2:0], 1'b1}) | (g_bits & ~{g_bits[WINDOW-2:0], 1'b0})));

  vmc_lzc #(.W(WINDOW)) u_lzc (
    .in    (indicator),
    .count (lead_zeros)
  );

  logic [WINDOW:0]        s4_value;       // a spare bit on top takes a prediction one place high
  logic [COPIES-1:0][6:0] s4_lead_zeros;
  logic                   s4_sign;
  logic [9:0]             s4_k;
  logic                   s4_nan;
  logic                   s4_inf;
  logic                   s4_inf_negative;

  always_ff @(posedge stage_clk[S4]) begin
    s4_value        <= {1'b0, magnitude} << {lead_zeros[6:5], 5'd0};
    s4_lead_zeros   <= {COPIES{lead_zeros}};
    s4_sign         <= s3_sign ^ negative;
    s4_k            <= s3_k;
    s4_nan          <= s3_nan;
    s4_inf          <= s3_inf;
    s4_inf_negative <= s3_inf_negative;
  end

  // STAGE 5: FINE SHIFT, ROUNDING, PACKING
  // Only the top 27 bits are shifted; the sticky of the rest is read from a prefix OR of the unshifted
  // word. After the shift the leading one is at top bit 26, 25 or 24; each place is rounded apart and
  // the right one is picked at the end.
  localparam int S5 = MUL_SHARE + 3;

  logic [COPIES-1:0][4:0] fine_amount;
  logic [26:0]            top;
  logic [WINDOW:0]        low_or;
  logic                   below;
  logic [10:0]            exponent;
  logic [2:0]             place;
  logic [2:0][31:0]       candidate;
  logic [31:0]            result;

  for (genvar q = 0; q < COPIES; q++) begin : g_fine_amount
    assign fine_amount[q] = s4_lead_zeros[q][4:0];
  end

  // Each amount copy steers a few of the 27 bits
  for (genvar q = 0; q < COPIES; q++) begin : g_top
    localparam int SLICE = (27 + COPIES - 1) / COPIES;
    localparam int FIRST = q * SLICE;
    localparam int LAST  = (FIRST + SLICE > 27) ? 26 : FIRST + SLICE - 1;
    logic [WINDOW:0] shifted;
    assign shifted         = s4_value << fine_amount[q];
    assign top[LAST:FIRST] = shifted[WINDOW-26+LAST:WINDOW-26+FIRST];
  end

  for (genvar i = 0; i <= WINDOW; i++) begin : g_low_or
    assign low_or[i] = |s4_value[i:0];
  end

  // Bits below the top 27 after the shift are s4_value[76 - fine shift : 0]
  assign below    = low_or[7'd76 - 7'(fine_amount[0])];
  assign exponent = 11'(s4_k) - 11'd124 - 11'(s4_lead_zeros[0]);
  assign place    = {~top[26] & ~top[25] & top[24], ~top[26] & top[25], top[26]};

  // The words for no rounding, rounding within the binade and rounding into the next binade are
  // formed first, so the late round-up decision only picks among them
  for (genvar c = 0; c < 3; c++) begin : g_place
    logic [23:0] sig;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic        all_ones;
    logic [22:0] fraction_inc;
    logic [10:0] biased;
    logic        over_plain;
    logic        under_plain;
    logic        over_carry;
    logic        under_carry;
    logic [31:0] plain;
    logic [31:0] incremented;
    logic [31:0] carried;

    assign sig          = top[26-c -: 24];
    assign round_bit    = top[2-c];
    assign sticky       = below | |(top[1:0] & (2'b11 >> c));
    assign round_up     = round_bit & (sticky | sig[0]);
    assign all_ones     = &sig[22:0];
    assign fraction_inc = sig[22:0] + 23'd1;
    assign biased       = exponent - 11'(c);
    assign over_plain   = ~biased[10] & (biased >= 11'd255);
    assign under_plain  = biased[10] | (biased == 11'd0);
    assign over_carry   = ~biased[10] & (biased >= 11'd254);
    assign under_carry  = biased[10];

    assign plain       = under_plain ? 32'd0 : (over_plain ? {s4_sign, INFINITY_MAG}
                                                           : {s4_sign, biased[7:0], sig[22:0]});
    assign incremented = under_plain ? 32'd0 : (over_plain ? {s4_sign, INFINITY_MAG}
                                                           : {s4_sign, biased[7:0], fraction_inc});
    assign carried     = under_carry ? 32'd0 : (over_carry ? {s4_sign, INFINITY_MAG}
                                                           : {s4_sign, biased[7:0] + 8'd1, 23'd0});

    assign candidate[c] = !round_up ? plain : (all_ones ? carried : incremented);
  end

  always_comb begin
    if (s4_nan) begin
      result = QUIET_NAN;
    end else if (s4_inf) begin
      result = {s4_inf_negative, INFINITY_MAG};
    end else begin
      result = ({32{place[0]}} & candidate[0]) | ({32{place[1]}} & candidate[1])
             | ({32{place[2]}} & candidate[2]);
    end
  end

  always_ff @(posedge stage_clk[S5]) begin
    out_w <= result;
  end

endmodule

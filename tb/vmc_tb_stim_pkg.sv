// Stimulus builders for the top-level testbench.
package vmc_tb_stim_pkg;

  // The builders carry a pragma that keeps Verilator from copying them into every caller. Without
  // it the generated C++ of the bench grows to about 80 MB and takes far longer to compile.

  // FP32 CONSTANTS
  localparam logic [31:0] FP_ZERO      = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO  = 32'h8000_0000;
  localparam logic [31:0] FP_ONE       = 32'h3F80_0000;
  localparam logic [31:0] FP_INF       = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF   = 32'hFF80_0000;
  localparam logic [31:0] FP_QNAN      = 32'h7FC0_0000;
  localparam logic [31:0] FP_MAX       = 32'h7F7F_FFFF;
  localparam logic [31:0] FP_MIN_NORM  = 32'h0080_0000;
  localparam logic [31:0] FP_DENORMAL  = 32'h0000_0001;

  // OUTCOMES OF ONE COPY
  localparam int RECORD = 0;
  localparam int CLIPPED = 1;
  localparam int REJECTED = 2;
  localparam int CULLED = 3;
  localparam int ANY = -1;

  // RANDOM NUMBERS
  function automatic real random_real(input real low, input real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  function automatic int random_int(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // FP32 CONVERSION
  // Rounds a real to FP32, ties to even. Values below the normal range become zero of their sign.
  function automatic logic [31:0] fp32(input real value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    int          expo;
    logic [23:0] sig;
    logic        guard;
    logic        sticky;
    bits = $realtobits(value);
    if (bits[62:52] == 11'h7FF) return (bits[51:0] != 0) ? FP_QNAN : {bits[63], 8'hFF, 23'h0};
    if (bits[62:52] == 11'h000) return {bits[63], 31'h0};
    expo   = int'(bits[62:52]) - 1023 + 127;
    sig    = {1'b1, bits[51:29]};
    guard  = bits[28];
    sticky = |bits[27:0];
    if (guard && (sticky || sig[0])) begin
      if (sig == 24'hFF_FFFF) begin
        sig  = 24'h80_0000;
        expo = expo + 1;
      end else begin
        sig = sig + 24'd1;
      end
    end
    if (expo >= 255) return {bits[63], 8'hFF, 23'h0};
    if (expo <= 0) return {bits[63], 31'h0};
    return {bits[63], expo[7:0], sig[22:0]};
  endfunction

  function automatic real fp_real(input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    if (value[30:23] == 8'hFF && value[22:0] != 0) return $bitstoreal(64'h7FF8_0000_0000_0000);
    if (value[30:23] == 8'hFF) return $bitstoreal({value[31], 11'h7FF, 52'h0});
    if (value[30:23] == 8'h00) return 0.0;
    bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'h0};
    return $bitstoreal(bits);
  endfunction

  // Random FP32 value from a mix of ordinary, extreme and special encodings.
  function automatic logic [31:0] random_fp32();
    /*verilator no_inline_task*/
    int pick;
    pick = random_int(0, 99);
    if (pick < 40) return fp32(random_real(-3.0, 3.0));
    if (pick < 60) return {1'($urandom), 8'(random_int(100, 154)), 23'($urandom)};
    if (pick < 75) return 32'($urandom);
    case (random_int(0, 11))
      0: return FP_ZERO;
      1: return FP_NEG_ZERO;
      2: return FP_INF;
      3: return FP_NEG_INF;
      4: return FP_QNAN;
      5: return {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
      6: return {1'($urandom), 8'h00, 23'($urandom)};
      7: return {1'($urandom), FP_MAX[30:0]};
      8: return {1'($urandom), FP_MIN_NORM[30:0]};
      9: return {1'($urandom), 8'(random_int(250, 254)), 23'($urandom)};
      10: return {1'($urandom), 8'(random_int(1, 4)), 23'($urandom)};
      default: return FP_ONE;
    endcase
  endfunction

  // PRIMITIVES
  function automatic logic [127:0] vertex(input real x, input real y, input real z, input real w);
    /*verilator no_inline_task*/
    return {fp32(w), fp32(z), fp32(y), fp32(x)};
  endfunction

  function automatic logic [127:0] vertex_bits(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                               input logic [31:0] w);
    /*verilator no_inline_task*/
    return {w, z, y, x};
  endfunction

  function automatic logic [415:0] triangle(input logic [127:0] v0, input logic [127:0] v1, input logic [127:0] v2,
                                            input logic [15:0] mask, input logic [15:0] handle);
    /*verilator no_inline_task*/
    return {handle, mask, v2, v1, v0};
  endfunction

  function automatic logic [415:0] with_mask(input logic [415:0] prim, input logic [15:0] mask);
    /*verilator no_inline_task*/
    logic [415:0] result;
    result = prim;
    result[399:384] = mask;
    return result;
  endfunction

  // VIEW STATE
  function automatic logic [255:0] view_state(input real a, input real b, input real sx, input real sy, input real ox,
                                              input real oy, input logic [15:0] xmin, input logic [15:0] ymin,
                                              input logic [15:0] xmax, input logic [15:0] ymax);
    /*verilator no_inline_task*/
    return {ymax, xmax, ymin, xmin, fp32(oy), fp32(ox), fp32(sy), fp32(sx), fp32(b), fp32(a)};
  endfunction

  // A 1920x1080 view with y up and lens coefficients a and b.
  function automatic logic [255:0] screen_state(input real a, input real b);
    /*verilator no_inline_task*/
    return view_state(a, b, 960.0, 540.0, 960.0, 540.0, 16'd0, 16'd0, 16'd1919, 16'd1079);
  endfunction

  // TRIANGLES
  // The sign of det[x y w] over the three vertices is the facing after projection, whatever A and
  // B are, as long as every w' is positive.
  function automatic real orientation(input logic [415:0] prim);
    /*verilator no_inline_task*/
    real m [3][3];
    for (int k = 0; k < 3; k++) begin
      m[k][0] = fp_real(prim[128*k +: 32]);
      m[k][1] = fp_real(prim[128*k+32 +: 32]);
      m[k][2] = fp_real(prim[128*k+96 +: 32]);
    end
    return m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
         - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
         + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]);
  endfunction

  function automatic logic [415:0] swap_winding(input logic [415:0] prim);
    /*verilator no_inline_task*/
    logic [415:0] result;
    result = prim;
    result[255:128] = prim[383:256];
    result[383:256] = prim[255:128];
    return result;
  endfunction

  // A triangle inside every plane for views with |A|, |B| <= 0.1, at least a few hundred pixels in
  // area on a 1920x1080 screen, with its centre within the screen.
  function automatic logic [415:0] visible_triangle(input logic front, input logic [15:0] mask,
                                                    input logic [15:0] handle);
    /*verilator no_inline_task*/
    real          cx;
    real          cy;
    real          radius;
    real          angle;
    real          w;
    logic [127:0] v [3];
    logic [415:0] prim;
    cx     = random_real(-0.5, 0.5);
    cy     = random_real(-0.5, 0.5);
    radius = random_real(0.05, 0.3);
    angle  = random_real(0.0, 6.283);
    for (int k = 0; k < 3; k++) begin
      real a;
      a    = angle + 2.0944 * k + random_real(-0.4, 0.4);
      w    = random_real(0.5, 2.0);
      v[k] = vertex((cx + radius * $cos(a)) * w, (cy + radius * $sin(a)) * w, random_real(0.0, 1.0) * w, w);
    end
    prim = triangle(v[0], v[1], v[2], mask, handle);
    if ((orientation(prim) > 0.0) != front) prim = swap_winding(prim);
    return prim;
  endfunction

  // Clip-space planes, numbered as the inside tests.
  localparam int PLANE_EYE    = 0;
  localparam int PLANE_RIGHT  = 1;
  localparam int PLANE_LEFT   = 2;
  localparam int PLANE_TOP    = 3;
  localparam int PLANE_BOTTOM = 4;
  localparam int PLANE_NEAR   = 5;

  // Moves a vertex well outside one plane, for views with |A|, |B| <= 0.1.
  function automatic logic [127:0] outside_vertex(input int plane, input real scale);
    /*verilator no_inline_task*/
    real w;
    w = random_real(0.5, 2.0);
    case (plane)
      PLANE_EYE:    return vertex(random_real(-0.2, 0.2), random_real(-0.2, 0.2), 0.5, -w * scale);
      PLANE_RIGHT:  return vertex(scale * 5.0 * w, random_real(-0.5, 0.5) * w, 0.5 * w, w);
      PLANE_LEFT:   return vertex(-scale * 5.0 * w, random_real(-0.5, 0.5) * w, 0.5 * w, w);
      PLANE_TOP:    return vertex(random_real(-0.5, 0.5) * w, scale * 5.0 * w, 0.5 * w, w);
      PLANE_BOTTOM: return vertex(random_real(-0.5, 0.5) * w, -scale * 5.0 * w, 0.5 * w, w);
      default:      return vertex(random_real(-0.5, 0.5) * w, random_real(-0.5, 0.5) * w, -scale * w, w);
    endcase
  endfunction

  // One or two vertices outside one plane, the rest inside every plane.
  function automatic logic [415:0] clipped_triangle(input int plane, input logic [15:0] mask,
                                                    input logic [15:0] handle);
    /*verilator no_inline_task*/
    logic [415:0] prim;
    int           slot;
    prim = visible_triangle(1'b1, mask, handle);
    slot = random_int(0, 2);
    prim[128*slot +: 128] = outside_vertex(plane, random_real(1.0, 3.0));
    if (random_int(0, 1) == 1) prim[128*((slot + 1) % 3) +: 128] = outside_vertex(plane, random_real(1.0, 3.0));
    return prim;
  endfunction

  // All three vertices outside one plane.
  function automatic logic [415:0] rejected_triangle(input int plane, input logic [15:0] mask,
                                                     input logic [15:0] handle);
    /*verilator no_inline_task*/
    return triangle(outside_vertex(plane, random_real(1.0, 4.0)), outside_vertex(plane, random_real(1.0, 4.0)),
                    outside_vertex(plane, random_real(1.0, 4.0)), mask, handle);
  endfunction

endpackage

// Six inside tests of a vertex against its lens-matched w.
module vmc_clipcode
  import vmc_fp_pkg::*;
(
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  input  logic [31:0] in_z,
  input  logic [31:0] in_w,       // w'
  output logic [5:0]  passed      // bit set when the test passes
);

  // DOUBLED W
  // 2w' is w' one binade up. The top binade goes to infinity, while zero, infinity and NaN stay as they are.
  logic [31:0] doubled;
  logic [7:0]  w_exponent;

  assign w_exponent = in_w[30:23];

  always_comb begin
    if (w_exponent == 8'd0) begin
      doubled = {in_w[31], 31'd0};
    end else if (w_exponent >= 8'd254) begin
      doubled = (w_exponent == 8'd255) ? in_w : {in_w[31], INFINITY_MAG};
    end else begin
      doubled = {in_w[31], w_exponent + 8'd1, in_w[22:0]};
    end
  end

  // COMPARISONS
  // Zeros count as unsigned and denormals as zeros, so -0, +0 and every denormal compare equal
  logic        doubled_nan;
  logic        doubled_negative;
  logic [30:0] doubled_magnitude;

  assign doubled_nan       = is_nan(doubled);
  assign doubled_negative  = doubled[31] & ~is_zero(doubled);
  assign doubled_magnitude = is_zero(doubled) ? 31'd0 : doubled[30:0];

  // c <= d: by sign, then by magnitude, reversed for two negatives
  function automatic logic less_equal(logic c_negative, logic [30:0] c_magnitude, logic d_negative,
                                      logic [30:0] d_magnitude);
    return (c_negative & ~d_negative)
         | (~c_negative & ~d_negative & (c_magnitude <= d_magnitude))
         | (c_negative & d_negative & (c_magnitude >= d_magnitude));
  endfunction

  // Tests c <= 2w' and -c <= 2w' for one coordinate
  function automatic logic [1:0] guard_band(logic [31:0] c, logic d_nan, logic d_negative,
                                            logic [30:0] d_magnitude);
    logic        c_zero;
    logic [30:0] c_magnitude;
    c_zero      = is_zero(c);
    c_magnitude = c_zero ? 31'd0 : c[30:0];
    if (is_nan(c) || d_nan) begin
      return 2'b00;
    end
    return {less_equal(~c[31] & ~c_zero, c_magnitude, d_negative, d_magnitude),
            less_equal(c[31] & ~c_zero, c_magnitude, d_negative, d_magnitude)};
  endfunction

  logic [1:0] x_tests;
  logic [1:0] y_tests;

  assign x_tests = guard_band(in_x, doubled_nan, doubled_negative, doubled_magnitude);
  assign y_tests = guard_band(in_y, doubled_nan, doubled_negative, doubled_magnitude);

  // RESULT
  assign passed[0] = ~is_nan(in_w) & ~in_w[31] & ~is_zero(in_w);
  assign passed[1] = x_tests[0];
  assign passed[2] = x_tests[1];
  assign passed[3] = y_tests[0];
  assign passed[4] = y_tests[1];
  assign passed[5] = ~is_nan(in_z) & (~in_z[31] | is_zero(in_z));

endmodule

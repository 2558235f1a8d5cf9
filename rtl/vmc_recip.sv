// Reciprocal by a piecewise-linear seed and one Newton-Raphson step.
module vmc_recip
  import vmc_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [31:0] in_v,
  output logic        out_valid,
  output logic [31:0] out_r        // DEPTH cycles after in_valid
);

  localparam int DEPTH = 7;

  // SEED TABLE
  // Entry i holds C0 = round(2^27 / K) and C1 = round(2^34 / (K * (K + 1))) with K = 128 + i,
  // computed here at elaboration.
  function automatic logic [128*41-1:0] seed_table();
    logic [128*41-1:0] table_bits;
    longint            k;
    longint            c0;
    longint            c1;
    table_bits = '0;
    for (int i = 0; i < 128; i++) begin
      k  = 128 + longint'(i);
      c0 = ((64'd1 << 28) / k + 1) / 2;
      c1 = ((64'd1 << 35) / (k * (k + 1)) + 1) / 2;
      table_bits[i*41 +: 41] = {c0[20:0], c1[19:0]};
    end
    return table_bits;
  endfunction

  localparam logic [128*41-1:0] SEED = seed_table();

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

  // STAGE 1: SEED LOOKUP, SPECIAL CASES
  logic [40:0] seed;

  assign seed = SEED[in_v[22:16]*41 +: 41];

  logic [20:0] s1_c0;
  logic [19:0] s1_c1;
  logic [22:0] s1_fraction;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_infinite;    // zero input
  logic        s1_zero;        // infinite input or exponent of 253 and above

  always_ff @(posedge stage_clk[0]) begin
    s1_c0       <= seed[40:20];
    s1_c1       <= seed[19:0];
    s1_fraction <= in_v[22:0];
    s1_exponent <= in_v[30:23];
    s1_sign     <= in_v[31];
    s1_nan      <= is_nan(in_v);
    s1_infinite <= is_zero(in_v);
    s1_zero     <= (in_v[30:23] >= 8'd253) & ~is_nan(in_v);
  end

  // STAGE 2: SEED SLOPE PRODUCT
  // Y0 = C0 - floor(t * C1 / 2^23) is taken as the top bits of C0 * 2^23 + 2^23 - 1 - t * C1, so the
  // product enters negated and no carry needs resolving first.
  logic [43:0] slope_sum;
  logic [43:0] slope_carry;
  logic [43:0] offset;
  logic [43:0] seed_x;
  logic [43:0] seed_y;
  logic [43:0] seed_majority;

  vmc_mul #(.A_W(20), .B_W(16), .P_W(44)) u_mul_slope (
    .en           (valid[1]),
    .a            (s1_c1),
    .b            (s1_fraction[15:0]),
    .addend_sum   ('0),
    .addend_carry ('0),
    .sum          (slope_sum),
    .carry        (slope_carry)
  );

  assign offset        = {s1_c0, 23'd0} + 44'h80_0001;
  assign seed_x        = ~slope_sum ^ ~slope_carry ^ offset;
  assign seed_majority = (~slope_sum & ~slope_carry) | (~slope_sum & offset) | (~slope_carry & offset);
  assign seed_y        = {seed_majority[42:0], 1'b0};

  logic [43:0] s2_seed_x;
  logic [43:0] s2_seed_y;
  logic [22:0] s2_fraction;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_zero;

  always_ff @(posedge stage_clk[1]) begin
    s2_seed_x   <= seed_x;
    s2_seed_y   <= seed_y;
    s2_fraction <= s1_fraction;
    s2_exponent <= s1_exponent;
    s2_sign     <= s1_sign;
    s2_nan      <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_zero     <= s1_zero;
  end

  // STAGE 3: SEED
  logic [43:0] seed_full;

  assign seed_full = s2_seed_x + s2_seed_y;

  logic [20:0] s3_y0;
  logic [22:0] s3_fraction;
  logic [7:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_infinite;
  logic        s3_zero;

  always_ff @(posedge stage_clk[2]) begin
    s3_y0       <= seed_full[43:23];
    s3_fraction <= s2_fraction;
    s3_exponent <= s2_exponent;
    s3_sign     <= s2_sign;
    s3_nan      <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_zero     <= s2_zero;
  end

  // STAGE 4: M * Y0
  // E = 2^31 - floor(M * Y0 / 2^13) is the top of 2^44 + 2^13 - 1 - M * Y0, again with the product
  // negated
  logic [45:0] error_sum;
  logic [45:0] error_carry;
  logic [45:0] error_x;
  logic [45:0] error_y;
  logic [45:0] error_majority;

  localparam logic [45:0] ERROR_OFFSET = 46'h1000_0000_2001;

  vmc_mul #(.A_W(24), .B_W(21), .P_W(46)) u_mul_error (
    .en           (valid[3]),
    .a            ({1'b1, s3_fraction}),
    .b            (s3_y0),
    .addend_sum   ('0),
    .addend_carry ('0),
    .sum          (error_sum),
    .carry        (error_carry)
  );

  assign error_x        = ~error_sum ^ ~error_carry ^ ERROR_OFFSET;
  assign error_majority = (~error_sum & ~error_carry) | (~error_sum & ERROR_OFFSET)
                        | (~error_carry & ERROR_OFFSET);
  assign error_y        = {error_majority[44:0], 1'b0};

  logic [45:0] s4_error_x;
  logic [45:0] s4_error_y;
  logic [20:0] s4_y0;
  logic [7:0]  s4_exponent;
  logic        s4_sign;
  logic        s4_nan;
  logic        s4_infinite;
  logic        s4_zero;

  always_ff @(posedge stage_clk[3]) begin
    s4_error_x  <= error_x;
    s4_error_y  <= error_y;
    s4_y0       <= s3_y0;
    s4_exponent <= s3_exponent;
    s4_sign     <= s3_sign;
    s4_nan      <= s3_nan;
    s4_infinite <= s3_infinite;
    s4_zero     <= s3_zero;
  end

  // STAGE 5: E
  logic [45:0] error_full;

  assign error_full = s4_error_x + s4_error_y;

  logic [31:0] s5_e;
  logic [20:0] s5_y0;
  logic [7:0]  s5_exponent;
  logic        s5_sign;
  logic        s5_nan;
  logic        s5_infinite;
  logic        s5_zero;

  always_ff @(posedge stage_clk[4]) begin
    s5_e        <= error_full[44:13];
    s5_y0       <= s4_y0;
    s5_exponent <= s4_exponent;
    s5_sign     <= s4_sign;
    s5_nan      <= s4_nan;
    s5_infinite <= s4_infinite;
    s5_zero     <= s4_zero;
  end

  // STAGE 6: Y1 = Y0 * E
  logic [51:0] step_sum;
  logic [51:0] step_carry;

  vmc_mul #(.A_W(32), .B_W(21), .P_W(52)) u_mul_step (
    .en           (valid[5]),
    .a            (s5_e),
    .b            (s5_y0),
    .addend_sum   ('0),
    .addend_carry ('0),
    .sum          (step_sum),
    .carry        (step_carry)
  );

  logic [51:0] s6_step_sum;
  logic [51:0] s6_step_carry;
  logic [7:0]  s6_exponent;
  logic        s6_sign;
  logic        s6_nan;
  logic        s6_infinite;
  logic        s6_zero;

  always_ff @(posedge stage_clk[5]) begin
    s6_step_sum   <= step_sum;
    s6_step_carry <= step_carry;
    s6_exponent   <= s5_exponent;
    s6_sign       <= s5_sign;
    s6_nan        <= s5_nan;
    s6_infinite   <= s5_infinite;
    s6_zero       <= s5_zero;
  end

  // STAGE 7: NORMALIZE, TRUNCATE, PACK
  logic [51:0] y1;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic [31:0] result;

  assign y1       = s6_step_sum + s6_step_carry;
  assign fraction = y1[50] ? y1[49:27] : y1[48:26];
  assign exponent = (y1[50] ? 8'd254 : 8'd253) - s6_exponent;

  always_comb begin
    if (s6_nan) begin
      result = QUIET_NAN;
    end else if (s6_infinite) begin
      result = {s6_sign, INFINITY_MAG};
    end else if (s6_zero) begin
      result = {s6_sign, 31'd0};
    end else begin
      result = {s6_sign, exponent, fraction};
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    out_r <= result;
  end

endmodule

// Viewport transform of one coordinate: n = c * r, then n * s + o in a fixed-point frame.
module vmc_viewport
  import vmc_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [31:0] in_coord,     // x or y
  input  logic [31:0] in_r,         // 1/w'
  input  logic [31:0] in_scale,     // needed two cycles after in_valid
  input  logic [31:0] in_offset,    // needed two cycles after in_valid
  output logic        out_valid,
  output logic [83:0] out_sum,      // p + o in units of 2^-61, DEPTH cycles after in_valid
  output logic        out_zero      // result forced to 0
);

  localparam int DEPTH = 5;

  // The frame holds p and o, each clamped to 2^20, from bit 1 (2^-60) to bit 81 (2^20), with the sum's
  // headroom and sign in bits 82 and 83. Bits of a term below the frame leave a sticky bit in bit 0.
  localparam int FRAME  = 84;
  localparam int COPIES = 4;       // register copies of each shift amount, for fan-out
  localparam int FINE   = 8;       // copies of the last shift amount, which steers all 84 bits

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

  // STAGE 1: C * R
  // Zero and denormal operands are flagged, so the multipliers take the hidden bit as set
  logic [47:0] cr_sum;
  logic [47:0] cr_carry;

  vmc_mul #(.A_W(24), .B_W(24)) u_mul_cr (
    .en           (in_valid),
    .a            ({1'b1, in_r[22:0]}),
    .b            ({1'b1, in_coord[22:0]}),
    .addend_sum   ('0),
    .addend_carry ('0),
    .sum          (cr_sum),
    .carry        (cr_carry)
  );

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [9:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge stage_clk[0]) begin
    s1_sum      <= cr_sum;
    s1_carry    <= cr_carry;
    s1_exponent <= 10'(in_coord[30:23]) + 10'(in_r[30:23]) - 10'd127;
    s1_sign     <= in_coord[31] ^ in_r[31];
    s1_nan      <= is_nan(in_coord) | is_nan(in_r) | (is_inf(in_coord) & is_zero(in_r))
                 | (is_zero(in_coord) & is_inf(in_r));
    s1_inf      <= is_inf(in_coord) | is_inf(in_r);
    s1_zero     <= is_zero(in_coord) | is_zero(in_r);
  end

  // STAGE 2: ROUNDING OF N
  // Half an ulp is added for both normalizations, so the rounded significand comes straight from an
  // adder; a tie shows as zeros below the ulp and clears the last bit. The significand is kept as an
  // integer of up to 2^24, which n * s takes whole.
  logic [47:0] half_low;          // product + 2^22, for a product below 2^47
  logic [47:0] half_high;         // product + 2^23, for a product of 2^47 and above
  logic        high;
  logic        tie;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic        top_value;
  logic        overflow;
  logic        underflow;

  assign half_low  = s1_sum + s1_carry + 48'h40_0000;
  assign half_high = s1_sum + s1_carry + 48'h80_0000;

  // A product just below 2^47 that rounds up reads as 2^47 here, which both ways round alike
  assign high      = half_low[47];
  assign tie       = high ? (half_high[23:0] == 24'd0) : (half_low[22:0] == 23'd0);
  assign rounded   = high ? {1'b0, half_high[47:25], half_high[24] & ~tie}
                          : {half_low[47:24], half_low[23] & ~tie};
  assign exponent  = s1_exponent + 10'(high);
  assign top_value = rounded[24];
  assign overflow  = ~exponent[9] & ((exponent >= 10'd255) | ((exponent == 10'd254) & top_value));
  assign underflow = exponent[9] | ((exponent == 10'd0) & ~top_value);

  logic [24:0] s2_sig;
  logic [9:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge stage_clk[1]) begin
    s2_sig      <= rounded;
    s2_exponent <= exponent;
    s2_sign     <= s1_sign;
    s2_nan      <= s1_nan;
    s2_inf      <= ~s1_nan & (s1_inf | (~s1_zero & overflow));
    s2_zero     <= ~s1_nan & ~s1_inf & (s1_zero | underflow);
  end

  // STAGE 3: N * S, OFFSET EXPONENT
  // p = sig_n * sig_s * 2^(e_n + e_s - 300) reaches 2^20 from e_n + e_s = 273 on. o = sig_o * 2^(e_o - 150)
  // sits with bit 0 at frame bit e_o - 89 and reaches 2^20 from e_o = 147 on.
  logic [47:0] ns_sum;
  logic [47:0] ns_carry;
  logic        scale_zero;
  logic        scale_inf;
  logic [10:0] exponent_sum;
  logic [6:0]  p_shift;
  logic [6:0]  o_shift;

  vmc_mul #(.A_W(24), .B_W(25), .P_W(48)) u_mul_ns (
    .en           (valid[2]),
    .a            ({1'b1, in_scale[22:0]}),
    .b            (s2_sig),
    .addend_sum   ('0),
    .addend_carry ('0),
    .sum          (ns_sum),
    .carry        (ns_carry)
  );

  assign scale_zero   = is_zero(in_scale);
  assign scale_inf    = is_inf(in_scale);
  assign exponent_sum = 11'(s2_exponent) + 11'(in_scale[30:23]);
  assign p_shift      = (exponent_sum > 11'd274 || exponent_sum < 11'd147) ? 7'd127 : 7'(11'd274 - exponent_sum);
  assign o_shift      = (in_offset[30:23] < 8'd19) ? 7'd127 : 7'(8'd146 - in_offset[30:23]);

  logic [47:0]            s3_sum;
  logic [47:0]            s3_carry;
  logic [COPIES-1:0][6:0] s3_shift;          // right shift of p from bit 0 at frame bit 35
  logic                   s3_big;            // p is 2^20 or more
  logic                   s3_boundary;       // p is 2^20 or more when product bit 47 is set
  logic                   s3_clamp;          // infinite p
  logic                   s3_p_zero;
  logic                   s3_sign;
  logic [23:0]            s3_o_sig;
  logic [COPIES-1:0][6:0] s3_o_shift;        // right shift of o from bit 0 at frame bit 57
  logic                   s3_o_clamp;
  logic                   s3_o_sign;
  logic                   s3_force_zero;

  always_ff @(posedge stage_clk[2]) begin
    s3_sum        <= ns_sum;
    s3_carry      <= ns_carry;
    s3_shift      <= {COPIES{p_shift}};
    s3_big        <= exponent_sum >= 11'd274;
    s3_boundary   <= exponent_sum == 11'd273;
    s3_clamp      <= s2_inf | scale_inf;
    s3_p_zero     <= s2_zero | scale_zero;
    s3_sign       <= s2_sign ^ in_scale[31];
    s3_o_sig      <= significand(in_offset);
    s3_o_shift    <= {COPIES{o_shift}};
    s3_o_clamp    <= is_inf(in_offset) | (in_offset[30:23] >= 8'd147);
    s3_o_sign     <= in_offset[31];
    s3_force_zero <= s2_nan | is_nan(in_scale) | (s2_zero & scale_inf) | (s2_inf & scale_zero)
                   | is_nan(in_offset);
  end

  // STAGE 4: P AND O INTO THE FRAME
  logic [47:0]            p_magnitude;
  logic                   p_clamp;
  logic [COPIES-1:0][6:0] coarse_amount;
  logic [FRAME-1:0]       p_coarse;
  logic [47:0]            p_lost;
  logic [FRAME-1:0]       o_shifted;
  logic [23:0]            o_lost;
  logic [FRAME-1:0]       o_frame;

  assign p_magnitude = s3_sum + s3_carry;
  assign p_clamp     = s3_clamp | (~s3_p_zero & (s3_big | (s3_boundary & p_magnitude[47])));

  for (genvar q = 0; q < COPIES; q++) begin : g_coarse_amount
    assign coarse_amount[q] = {s3_shift[q][6:4], 4'd0};
  end

  vmc_shifter #(.W(FRAME), .S_W(7), .COPIES(COPIES)) u_shift_coarse (
    .in     (FRAME'({p_magnitude, 35'd0})),
    .amount (coarse_amount),
    .out    (p_coarse)
  );

  for (genvar k = 0; k < 48; k++) begin : g_p_lost
    assign p_lost[k] = p_magnitude[k] & (s3_shift[k % COPIES] > 7'(k + 34));
  end

  vmc_shifter #(.W(FRAME), .S_W(7), .COPIES(COPIES)) u_shift_offset (
    .in     (FRAME'({s3_o_sig, 57'd0})),
    .amount (s3_o_shift),
    .out    (o_shifted)
  );

  for (genvar k = 0; k < 24; k++) begin : g_o_lost
    assign o_lost[k] = s3_o_sig[k] & (s3_o_shift[k % COPIES] > 7'(k + 56));
  end

  assign o_frame = s3_o_clamp ? (FRAME'(1) << 81) : {o_shifted[FRAME-1:1], |o_lost};

  logic [FRAME-1:0]       s4_p_coarse;
  logic [FINE-1:0][3:0]   s4_p_shift;
  logic                   s4_p_sticky;
  logic                   s4_p_clamp;
  logic                   s4_p_zero;
  logic                   s4_p_sign;
  logic [FRAME-1:0]       s4_o_frame;
  logic                   s4_o_sign;
  logic                   s4_force_zero;

  always_ff @(posedge stage_clk[3]) begin
    s4_p_coarse   <= p_coarse;
    for (int q = 0; q < FINE; q++) begin
      s4_p_shift[q] <= s3_shift[q % COPIES][3:0];
    end
    s4_p_sticky   <= |p_lost;
    s4_p_clamp    <= p_clamp;
    s4_p_zero     <= s3_p_zero & ~s3_clamp;
    s4_p_sign     <= s3_sign;
    s4_o_frame    <= o_frame;
    s4_o_sign     <= s3_o_sign;
    s4_force_zero <= s3_force_zero;
  end

  // STAGE 5: SIGNED SUM
  logic [FRAME-1:0] p_shifted;
  logic [FRAME-1:0] p_frame;
  logic [FRAME-1:0] p_term;
  logic [FRAME-1:0] o_term;

  vmc_shifter #(.W(FRAME), .S_W(4), .COPIES(FINE)) u_shift_fine (
    .in     (s4_p_coarse),
    .amount (s4_p_shift),
    .out    (p_shifted)
  );

  always_comb begin
    if (s4_p_zero) begin
      p_frame = '0;
    end else if (s4_p_clamp) begin
      p_frame = FRAME'(1) << 81;
    end else begin
      p_frame = {p_shifted[FRAME-1:1], s4_p_sticky};
    end
  end

  assign p_term = p_frame ^ {FRAME{s4_p_sign}};
  assign o_term = s4_o_frame ^ {FRAME{s4_o_sign}};

  always_ff @(posedge stage_clk[4]) begin
    out_sum  <= p_term + o_term + FRAME'(s4_p_sign) + FRAME'(s4_o_sign);
    out_zero <= s4_force_zero;
  end

endmodule

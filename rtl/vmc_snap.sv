// Snap of a viewport sum to 16.8 fixed point, ties to even, with saturation.
module vmc_snap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [83:0] in_sum,      // units of 2^-61
  input  logic        in_zero,
  output logic        out_valid,
  output logic [23:0] out_q        // one cycle after in_valid
);

  logic stage_clk;

  vmc_icg u_icg (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // ROUNDING
  logic [30:0] whole;
  logic        round_up;
  logic        above;
  logic        below;
  logic [23:0] result;

  assign whole    = in_sum[83:53];
  assign round_up = in_sum[52] & ((|in_sum[51:0]) | whole[0]);

  // SATURATION
  // Rounding only moves up, so it can push past the top but never below the bottom
  assign above = ~whole[30] & ((|whole[29:23]) | ((&whole[22:0]) & round_up));
  assign below = whole[30] & ~(&whole[29:23]);

  always_comb begin
    if (in_zero) begin
      result = 24'd0;
    end else if (above) begin
      result = 24'h7F_FFFF;
    end else if (below) begin
      result = 24'h80_0000;
    end else begin
      result = whole[23:0] + 24'(round_up);
    end
  end

  always_ff @(posedge stage_clk) begin
    out_q <= result;
  end

endmodule

// Two-flop synchronizer for single-bit level signals.
module vmc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The first stage has no reset, so that nothing but the foreign signal reaches its D pin.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

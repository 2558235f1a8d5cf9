// Two-flop synchronizer for single-bit level signals.
`ifdef VMC_SYNC_JITTER
package vmc_sync_jitter_pkg;
  int unsigned instances = 0;
endpackage
`endif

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

`ifdef VMC_SYNC_JITTER
  // SAMPLING DELAY IN SIMULATION
  // VMC_SYNC_JITTER is defined to a seed. A change may then reach q one edge late, as when the first flop samples d
  // while it moves. While q lags, every change lags, and q catches up only on an edge where that skips no change.
  // A change is therefore never dropped or reordered, even a level that changes again a cycle later, and never
  // comes more than one edge late. Each instance takes a seed of its own from a count of instances, because the
  // RTL may hold no system task.
  logic        stage3;
  logic        late = 1'b0;
  int unsigned draw;

  initial begin
    draw = 32'(`VMC_SYNC_JITTER) * 32'h9E37_79B9 + vmc_sync_jitter_pkg::instances * 32'h85EB_CA6B;
    if (draw == '0) draw = 32'd1;
    vmc_sync_jitter_pkg::instances++;
  end

  // One draw for each change that reaches the output stage.
  always @(posedge clk) begin
    if (stage1 !== stage2) begin
      draw ^= draw << 13;
      draw ^= draw >> 17;
      draw ^= draw << 5;
    end
    stage3 <= stage2;
    late   <= (late && stage2 !== stage3) || (stage1 !== stage2 && draw[31]);
  end

  assign q = late ? stage3 : stage2;
`else
  assign q = stage2;
`endif

endmodule

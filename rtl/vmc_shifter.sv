// Logarithmic shifter whose amount comes in several register copies, each steering one slice of the output.
module vmc_shifter #(
  parameter int W      = 64,
  parameter int S_W    = 6,
  parameter int COPIES = 4,
  parameter bit LEFT   = 1'b0
) (
  input  logic [W-1:0]             in,
  input  logic [COPIES-1:0][S_W-1:0] amount,   // equal copies
  output logic [W-1:0]             out
);

  localparam int SLICE = (W + COPIES - 1) / COPIES;

  for (genvar q = 0; q < COPIES; q++) begin : g_slice
    localparam int LOW  = q * SLICE;
    localparam int HIGH = (LOW + SLICE > W) ? W - 1 : LOW + SLICE - 1;
    logic [W-1:0] shifted;

    if (LEFT) begin : g_left
      assign shifted = in << amount[q];
    end else begin : g_right
      assign shifted = in >> amount[q];
    end

    assign out[HIGH:LOW] = shifted[HIGH:LOW];
  end

endmodule

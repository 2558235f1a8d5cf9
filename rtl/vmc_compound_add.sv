// Compound adder giving a + b and a + b + 1 from one prefix tree.
module vmc_compound_add #(
  parameter int W = 32
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] sum,
  output logic [W-1:0] sum_inc
);

  localparam int LEVELS = $clog2(W);

  // SKLANSKY PREFIX
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [W-1:0] generate_bits;
    logic [W-1:0] propagate_bits;

    if (l == 0) begin : g_leaf
      assign generate_bits  = a & b;
      assign propagate_bits = a ^ b;
    end else begin : g_node
      for (genvar i = 0; i < W; i++) begin : g_bit
        localparam int SPAN = 1 << (l - 1);
        if ((i / SPAN) % 2 == 1) begin : g_merge
          localparam int J = (i / SPAN) * SPAN - 1;
          assign generate_bits[i]  = g_level[l-1].generate_bits[i]
                                   | (g_level[l-1].propagate_bits[i] & g_level[l-1].generate_bits[J]);
          assign propagate_bits[i] = g_level[l-1].propagate_bits[i] & g_level[l-1].propagate_bits[J];
        end else begin : g_pass
          assign generate_bits[i]  = g_level[l-1].generate_bits[i];
          assign propagate_bits[i] = g_level[l-1].propagate_bits[i];
        end
      end
    end
  end

  // SUMS
  logic [W-1:0] half_sum;
  logic [W-1:0] carry;
  logic [W-1:0] carry_inc;

  assign half_sum  = a ^ b;
  assign carry     = {g_level[LEVELS].generate_bits[W-2:0], 1'b0};
  assign carry_inc = {g_level[LEVELS].generate_bits[W-2:0] | g_level[LEVELS].propagate_bits[W-2:0], 1'b1};
  assign sum       = half_sum ^ carry;
  assign sum_inc   = half_sum ^ carry_inc;

endmodule

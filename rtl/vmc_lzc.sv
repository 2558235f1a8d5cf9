// Leading-zero counter built as a binary tree.
module vmc_lzc #(
  parameter int W = 32,
  parameter int C_W = $clog2(W + 1)
) (
  input  logic [W-1:0]   in,
  output logic [C_W-1:0] count   // W when in is zero
);

  localparam int LEVELS = $clog2(W + 1);
  localparam int SIZE   = 1 << LEVELS;

  // Pad below with a one, so that an all-zero input counts W
  logic [SIZE-1:0] padded;

  assign padded = SIZE'({in, 1'b1}) << (SIZE - W - 1);

  // TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = SIZE >> l;
    logic [NODES-1:0]            zero;
    logic [NODES-1:0][LEVELS:0]  partial;

    if (l == 0) begin : g_leaf
      assign zero    = ~padded;
      assign partial = '0;
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_merge
        logic upper_zero;
        assign upper_zero = g_level[l-1].zero[2*n+1];
        assign zero[n]    = upper_zero & g_level[l-1].zero[2*n];
        always_comb begin
          partial[n]      = '0;
          partial[n][l-1] = upper_zero;
          for (int b = 0; b < l - 1; b++) begin
            partial[n][b] = upper_zero ? g_level[l-1].partial[2*n][b] : g_level[l-1].partial[2*n+1][b];
          end
        end
      end
    end
  end

  assign count = C_W'(g_level[LEVELS].partial[0]);

endmodule

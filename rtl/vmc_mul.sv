// Unsigned multiplier with operand isolation and a carry-save result.
module vmc_mul #(
  parameter int A_W     = 24,          // multiplicand width
  parameter int B_W     = 24,          // multiplier width, Booth recoded, 2 or more
  parameter int P_W     = A_W + B_W,   // result width
  parameter int ADDENDS = 0            // addend rows summed in the tree, 0 to 2
) (
  input  logic           en,           // operands and addends forced to zero while low
  input  logic [A_W-1:0] a,
  input  logic [B_W-1:0] b,
  input  logic [P_W-1:0] addend_sum,   // summed when ADDENDS >= 1
  input  logic [P_W-1:0] addend_carry, // summed when ADDENDS = 2
  output logic [P_W-1:0] sum,          // sum + carry = a * b + addends, modulo 2^P_W
  output logic [P_W-1:0] carry
);

  localparam int DIGITS = (B_W + 2) / 2;
  localparam int ROWS   = DIGITS + ADDENDS;

  function automatic int rows_after(int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      if (n > 2) begin
        n = (n / 3) * 2 + n % 3;
      end
    end
    return n;
  endfunction

  function automatic int tree_levels();
    int n;
    int l;
    n = ROWS;
    l = 0;
    while (n > 2) begin
      n = (n / 3) * 2 + n % 3;
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = tree_levels();

  // OPERAND ISOLATION
  logic [A_W-1:0] a_gated;
  logic [B_W-1:0] b_gated;

  assign a_gated = a & {A_W{en}};
  assign b_gated = b & {B_W{en}};

  // BOOTH RADIX-4 PARTIAL PRODUCTS
  // Digit i reads b[2i+1:2i-1]. The top digit sees zero padding above b, so it is never negative.
  logic [2*DIGITS:0] b_ext;
  logic [A_W+1:0]    a_ext;
  logic [P_W-1:0]    rows [ROWS];
  logic [DIGITS-1:0] negative;

  assign b_ext = {{(2*DIGITS-B_W){1'b0}}, b_gated, 1'b0};
  assign a_ext = {1'b0, a_gated, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic         one;
    logic         two;
    logic [A_W:0] magnitude;

    assign one         = b_ext[2*i+1] ^ b_ext[2*i];
    assign two         = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i])
                       | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
    assign negative[i] = b_ext[2*i+2];

    for (genvar j = 0; j <= A_W; j++) begin : g_bit
      assign magnitude[j] = ((one & a_ext[j+1]) | (two & a_ext[j])) ^ negative[i];
    end

    // Row i holds its magnitude at 2i, its sign bits above it and the +1 of the row below at 2i-2.
    // The sign-extension constant of all rows is 2^(A_W+1+2*DIGITS); the last row adds the ones that
    // cancel it when the result is wider than that.
    localparam int WIDE = (P_W > A_W + 2 * DIGITS + 4) ? P_W : A_W + 2 * DIGITS + 4;
    logic [WIDE-1:0] wide;

    if (i == 0) begin : g_first_row
      assign wide = WIDE'({~negative[0], negative[0], negative[0], magnitude});
    end else if (i < DIGITS - 1) begin : g_middle_row
      assign wide = (WIDE'({1'b1, ~negative[i], magnitude}) << (2 * i))
                  | (WIDE'(negative[i-1]) << (2 * i - 2));
    end else begin : g_last_row
      assign wide = (WIDE'({1'b1, ~negative[i], magnitude}) << (2 * i))
                  | (WIDE'(negative[i-1]) << (2 * i - 2))
                  | ({WIDE{1'b1}} << (A_W + 1 + 2 * DIGITS));
    end

    assign rows[i] = wide[P_W-1:0];
  end

  // ADDEND ROWS
  if (ADDENDS >= 1) begin : g_addend_sum
    assign rows[DIGITS] = addend_sum & {P_W{en}};
  end
  if (ADDENDS >= 2) begin : g_addend_carry
    assign rows[DIGITS+1] = addend_carry & {P_W{en}};
  end

  // CARRY-SAVE TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int N = rows_after(l);
    logic [P_W-1:0] level_rows [N];

    if (l == 0) begin : g_first
      for (genvar r = 0; r < N; r++) begin : g_row
        assign level_rows[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int M      = rows_after(l - 1);
      localparam int GROUPS = M / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [P_W-1:0] x;
        logic [P_W-1:0] y;
        logic [P_W-1:0] z;
        logic [P_W-1:0] majority;

        assign x                 = g_level[l-1].level_rows[3*g];
        assign y                 = g_level[l-1].level_rows[3*g+1];
        assign z                 = g_level[l-1].level_rows[3*g+2];
        assign majority          = (x & y) | (x & z) | (y & z);
        assign level_rows[2*g]   = x ^ y ^ z;
        assign level_rows[2*g+1] = {majority[P_W-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < M; r++) begin : g_pass
        assign level_rows[r - GROUPS] = g_level[l-1].level_rows[r];
      end
    end
  end

  // RESULT PAIR
  assign sum = g_level[LEVELS].level_rows[0];

  if (rows_after(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].level_rows[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule

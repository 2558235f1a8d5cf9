// Triangle setup: exact edges and area, culls, bounding box and the raster record.
module vmc_setup
  import vmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // LANE OUTPUT
  input  logic             out_valid,
  input  logic [1:0]       out_vertex,
  input  logic [23:0]      out_x,
  input  logic [23:0]      out_y,
  input  logic [5:0]       out_inside,
  input  logic [TAG_W-1:0] out_tag,
  input  logic [63:0]      out_scissor,

  // REGISTERS
  input  logic [VIEWS-1:0] cull_back,

  // RECORD AND CULL
  output logic             rec_valid,
  output logic [3:0]       rec_view,
  output logic [255:0]     rec_data,
  output logic             cull_valid,
  output logic [3:0]       cull_view,
  output logic [1:0]       cull_version
);

  // STAGE NUMBERS
  // A copy enters the stage k registers on the k-th clock edge after its third vertex arrives, so the output
  // registers are stage SETUP_LAT.
  localparam int EDGE  = 1;                 // edges, magnitudes, extremes
  localparam int PROD  = EDGE + MUL_SHARE;  // both products held
  localparam int AREA  = PROD + 1;          // magnitude and sign of D
  localparam int LEAD  = AREA + 1;          // leading zeros of D
  localparam int NORM  = LEAD + 1;          // normalized significand
  localparam int ROUND = NORM + 1;          // area as FP32, one before SETUP_LAT

  // The record fields are copied once more at stage HOLD. Copies come at least three cycles apart, so stage EDGE
  // keeps them long enough for that, and stage HOLD until the output registers take them.
  localparam int HOLD  = 4;

  // STAGE VALIDS
  logic            take0;
  logic            take1;
  logic            take2;
  logic            inside0_q;
  logic            inside1_q;
  logic            all_inside;
  logic            first;
  logic [ROUND:1]  valid;
  logic [ROUND:1]  stage_en;
  logic [ROUND:1]  stage_clk;

  assign take0 = out_valid && out_vertex == 2'd0;
  assign take1 = out_valid && out_vertex == 2'd1;
  assign take2 = out_valid && out_vertex == 2'd2;

  // Copies with an outside vertex were settled at the clip decision, so they are not started here.
  assign all_inside = inside0_q && inside1_q && (&out_inside);
  assign first      = take2 && all_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else        valid <= {valid[ROUND-1:1], first};
  end

  assign stage_en = {valid[ROUND-1:1], first};

  for (genvar k = 1; k <= ROUND; k++) begin : g_stage_gate
    vmc_icg u_gate (.clk(clk), .en(stage_en[k]), .test_en(test_en), .gclk(stage_clk[k]));
  end

  // VERTEX CAPTURE
  logic             vertex0_clk;
  logic             vertex1_clk;
  logic [23:0]      x0_q;
  logic [23:0]      y0_q;
  logic [23:0]      x1_q;
  logic [23:0]      y1_q;
  logic [TAG_W-1:0] tag0_q;
  logic [55:0]      scissor_q;    // xmin, ymin, xmax, ymax, 14 bits each
  logic [55:0]      scissor_bounds;

  vmc_icg u_vertex0_gate (.clk(clk), .en(take0), .test_en(test_en), .gclk(vertex0_clk));
  vmc_icg u_vertex1_gate (.clk(clk), .en(take1), .test_en(test_en), .gclk(vertex1_clk));

  // A committed entry has no scissor bound above 16383, so the top two bits of each field are dropped.
  for (genvar i = 0; i < 4; i++) begin : g_bound
    assign scissor_bounds[14*i +: 14] = out_scissor[16*i +: 14];
  end

  always_ff @(posedge vertex0_clk) begin
    x0_q      <= out_x;
    y0_q      <= out_y;
    tag0_q    <= out_tag;
    scissor_q <= scissor_bounds;
    inside0_q <= &out_inside;
  end

  always_ff @(posedge vertex1_clk) begin
    x1_q      <= out_x;
    y1_q      <= out_y;
    inside1_q <= &out_inside;
  end

  // EDGES
  // The snapped coordinates are 24-bit, so an edge magnitude never exceeds 2^24 - 1 and fits 24 bits.
  logic [24:0] a0;
  logic [24:0] b0;
  logic [24:0] a1;
  logic [24:0] b1;
  logic [23:0] a0_neg;
  logic [23:0] b0_neg;
  logic [23:0] a1_neg;
  logic [23:0] b1_neg;
  logic [23:0] a0_mag;
  logic [23:0] b0_mag;
  logic [23:0] a1_mag;
  logic [23:0] b1_mag;

  assign a0     = {y0_q[23],  y0_q}  - {y1_q[23],  y1_q};
  assign a0_neg = y1_q  - y0_q;
  assign b0     = {x1_q[23],  x1_q}  - {x0_q[23],  x0_q};
  assign b0_neg = x0_q  - x1_q;
  assign a1     = {y1_q[23],  y1_q}  - {out_y[23], out_y};
  assign a1_neg = out_y - y1_q;
  assign b1     = {out_x[23], out_x} - {x1_q[23],  x1_q};
  assign b1_neg = x1_q  - out_x;

  assign a0_mag = a0[24] ? a0_neg : a0[23:0];
  assign b0_mag = b0[24] ? b0_neg : b0[23:0];
  assign a1_mag = a1[24] ? a1_neg : a1[23:0];
  assign b1_mag = b1[24] ? b1_neg : b1[23:0];

  // EXTREMES IN WHOLE PIXELS
  // The floor is monotonic, so the extremes are taken on the pixel parts alone.
  logic signed [15:0] px0;
  logic signed [15:0] px1;
  logic signed [15:0] px2;
  logic signed [15:0] py0;
  logic signed [15:0] py1;
  logic signed [15:0] py2;
  logic               x01;
  logic               x02;
  logic               x12;
  logic               y01;
  logic               y02;
  logic               y12;
  logic signed [15:0] min_px;
  logic signed [15:0] max_px;
  logic signed [15:0] min_py;
  logic signed [15:0] max_py;

  assign px0 = x0_q[23:8];
  assign px1 = x1_q[23:8];
  assign px2 = out_x[23:8];
  assign py0 = y0_q[23:8];
  assign py1 = y1_q[23:8];
  assign py2 = out_y[23:8];

  assign x01 = px0 <= px1;
  assign x02 = px0 <= px2;
  assign x12 = px1 <= px2;
  assign y01 = py0 <= py1;
  assign y02 = py0 <= py2;
  assign y12 = py1 <= py2;

  assign min_px = (x01 && x02) ? px0 : (!x01 && x12) ? px1 : px2;
  assign max_px = (x02 && x12) ? px2 : (x01 && !x12) ? px1 : px0;
  assign min_py = (y01 && y02) ? py0 : (!y01 && y12) ? py1 : py2;
  assign max_py = (y02 && y12) ? py2 : (y01 && !y12) ? py1 : py0;

  // STAGE EDGE
  logic [23:0]      x0_e;
  logic [23:0]      y0_e;
  logic [TAG_W-1:0] tag_e;
  logic [55:0]      scissor_e;
  logic [24:0]      a0_e;
  logic [24:0]      b0_e;
  logic [24:0]      a1_e;
  logic [24:0]      b1_e;
  logic [23:0]      a0_mag_e;
  logic [23:0]      b0_mag_e;
  logic [23:0]      a1_mag_e;
  logic [23:0]      b1_mag_e;
  logic [15:0]      min_px_e;
  logic [15:0]      max_px_e;
  logic [15:0]      min_py_e;
  logic [15:0]      max_py_e;

  always_ff @(posedge stage_clk[EDGE]) begin
    x0_e      <= x0_q;
    y0_e      <= y0_q;
    tag_e     <= tag0_q;
    scissor_e <= scissor_q;
    a0_e      <= a0;
    b0_e      <= b0;
    a1_e      <= a1;
    b1_e      <= b1;
    a0_mag_e  <= a0_mag;
    b0_mag_e  <= b0_mag;
    a1_mag_e  <= a1_mag;
    b1_mag_e  <= b1_mag;
    min_px_e  <= min_px;
    max_px_e  <= max_px;
    min_py_e  <= min_py;
    max_py_e  <= max_py;
  end

  // PRODUCTS
  // D = A0*B1 - A1*B0 is formed in sign and magnitude from the two unsigned products. The multiplier leaves each
  // product as a sum and carry pair modulo 2^50, which holds every sum and difference of two products exactly.
  logic [49:0] first_sum;
  logic [49:0] first_carry;
  logic [49:0] second_sum;
  logic [49:0] second_carry;

  if (MUL_SHARE == 1) begin : g_two_mul
    vmc_mul #(.A_W(24), .B_W(24), .P_W(50)) u_mul_first (
      .en           (valid[EDGE]),
      .a            (a0_mag_e),
      .b            (b1_mag_e),
      .addend_sum   ('0),
      .addend_carry ('0),
      .sum          (first_sum),
      .carry        (first_carry)
    );

    vmc_mul #(.A_W(24), .B_W(24), .P_W(50)) u_mul_second (
      .en           (valid[EDGE]),
      .a            (a1_mag_e),
      .b            (b0_mag_e),
      .addend_sum   ('0),
      .addend_carry ('0),
      .sum          (second_sum),
      .carry        (second_carry)
    );
  end else begin : g_one_mul
    // A0*B1 in the first cycle after stage EDGE, A1*B0 in the second.
    logic        second;
    logic [23:0] mul_a;
    logic [23:0] mul_b;
    logic [49:0] prod_sum;
    logic [49:0] prod_carry;

    assign second = valid[EDGE+1];
    assign mul_a  = second ? a1_mag_e : a0_mag_e;
    assign mul_b  = second ? b0_mag_e : b1_mag_e;

    vmc_mul #(.A_W(24), .B_W(24), .P_W(50)) u_mul (
      .en           (valid[EDGE] || valid[EDGE+1]),
      .a            (mul_a),
      .b            (mul_b),
      .addend_sum   ('0),
      .addend_carry ('0),
      .sum          (prod_sum),
      .carry        (prod_carry)
    );

    assign first_sum    = prod_sum;
    assign first_carry  = prod_carry;
    assign second_sum   = prod_sum;
    assign second_carry = prod_carry;
  end

  logic [49:0] first_sum_p;
  logic [49:0] first_carry_p;
  logic [49:0] second_sum_p;
  logic [49:0] second_carry_p;
  logic        sign_first_p;
  logic        sign_second_p;

  always_ff @(posedge stage_clk[EDGE+1]) begin
    first_sum_p   <= first_sum;
    first_carry_p <= first_carry;
    sign_first_p  <= a0_e[24] ^ b1_e[24];
  end

  always_ff @(posedge stage_clk[PROD]) begin
    second_sum_p   <= second_sum;
    second_carry_p <= second_carry;
    sign_second_p  <= a1_e[24] ^ b0_e[24];
  end

  // BOUNDING BOX
  // Bounds are compared as 17-bit signed values; a box that survives lies in [0, 16383].
  logic signed [16:0] box_xmin;
  logic signed [16:0] box_xmax;
  logic signed [16:0] box_ymin;
  logic signed [16:0] box_ymax;
  logic signed [16:0] sc_xmin;
  logic signed [16:0] sc_ymin;
  logic signed [16:0] sc_xmax;
  logic signed [16:0] sc_ymax;
  logic signed [16:0] tri_xmin;
  logic signed [16:0] tri_ymin;
  logic signed [16:0] tri_xmax;
  logic signed [16:0] tri_ymax;
  logic [55:0]        box_b;
  logic               empty_b;

  assign sc_xmin  = {3'b000, scissor_e[13:0]};
  assign sc_ymin  = {3'b000, scissor_e[27:14]};
  assign sc_xmax  = {3'b000, scissor_e[41:28]};
  assign sc_ymax  = {3'b000, scissor_e[55:42]};
  assign tri_xmin = {min_px_e[15], min_px_e};
  assign tri_ymin = {min_py_e[15], min_py_e};
  assign tri_xmax = {max_px_e[15], max_px_e};
  assign tri_ymax = {max_py_e[15], max_py_e};

  assign box_xmin = (tri_xmin > sc_xmin) ? tri_xmin : sc_xmin;
  assign box_ymin = (tri_ymin > sc_ymin) ? tri_ymin : sc_ymin;
  assign box_xmax = (tri_xmax < sc_xmax) ? tri_xmax : sc_xmax;
  assign box_ymax = (tri_ymax < sc_ymax) ? tri_ymax : sc_ymax;

  always_ff @(posedge stage_clk[EDGE+1]) begin
    box_b   <= {box_ymax[13:0], box_xmax[13:0], box_ymin[13:0], box_xmin[13:0]};
    empty_b <= (box_xmin > box_xmax) || (box_ymin > box_ymax);
  end

  // STAGE AREA
  // With equal signs D is the difference of the products, else their sum. Both orders of the difference are
  // formed, so the magnitude needs no negation.
  logic        same_sign;
  logic [49:0] second_sum_x;
  logic [49:0] second_carry_x;
  logic [49:0] near;
  logic [49:0] far;
  logic        borrow;
  logic [48:0] d_mag_a;
  logic        d_neg_a;

  assign same_sign      = sign_first_p == sign_second_p;
  assign second_sum_x   = second_sum_p ^ {50{same_sign}};
  assign second_carry_x = second_carry_p ^ {50{same_sign}};
  assign near           = first_sum_p + first_carry_p + second_sum_x + second_carry_x + {48'd0, same_sign, 1'b0};
  assign far            = second_sum_p + second_carry_p - first_sum_p - first_carry_p;
  assign borrow         = same_sign && near[49];

  always_ff @(posedge stage_clk[AREA]) begin
    d_mag_a <= borrow ? far[48:0] : near[48:0];
    d_neg_a <= sign_first_p ^ borrow;
  end

  // RECORD FIELDS, SECOND COPY
  logic [23:0]      x0_h;
  logic [23:0]      y0_h;
  logic [99:0]      edges_h;      // a0, b0, a1, b1 from the low bits up
  logic [TAG_W-1:0] tag_h;
  logic [55:0]      box_h;
  logic             empty_h;

  always_ff @(posedge stage_clk[HOLD]) begin
    x0_h    <= x0_e;
    y0_h    <= y0_e;
    edges_h <= {b1_e, a1_e, b0_e, a0_e};
    tag_h   <= tag_e;
    box_h   <= box_b;
    empty_h <= empty_b;
  end

  // STAGE LEAD
  logic [5:0]  lead;
  logic [47:0] d_mag_l;
  logic [5:0]  lead_l;
  logic        d_neg_l;
  logic        zero_l;

  vmc_lzc #(.W(49)) u_lzc (.in(d_mag_a), .count(lead));

  always_ff @(posedge stage_clk[LEAD]) begin
    d_mag_l <= d_mag_a[47:0];
    lead_l  <= lead;
    d_neg_l <= d_neg_a;
    zero_l  <= lead == 6'd49;
  end

  // STAGE NORM
  // A nonzero D has its leading one at bit 48 - lead, giving the biased exponent 175 - lead. The shift drops the
  // leading one.
  logic [47:0] shifted;
  logic [22:0] frac_n;
  logic        round_n;
  logic        sticky_n;
  logic [7:0]  exp_n;
  logic        d_neg_n;
  logic        zero_n;

  assign shifted = d_mag_l << lead_l;

  always_ff @(posedge stage_clk[NORM]) begin
    frac_n   <= shifted[47:25];
    round_n  <= shifted[24];
    sticky_n <= |shifted[23:0];
    exp_n    <= 8'd175 - {2'b00, lead_l};
    d_neg_n  <= d_neg_l;
    zero_n   <= zero_l;
  end

  // STAGE ROUND
  // A carry out of the fraction leaves it zero and raises the exponent by one.
  logic        round_up;
  logic        carry;
  logic [31:0] area_r;
  logic        d_neg_r;
  logic        zero_r;

  assign round_up = round_n && (sticky_n || frac_n[0]);
  assign carry    = round_up && (&frac_n);

  always_ff @(posedge stage_clk[ROUND]) begin
    area_r  <= {d_neg_n, exp_n + {7'd0, carry}, frac_n + {22'd0, round_up}};
    d_neg_r <= d_neg_n;
    zero_r  <= zero_n;
  end

  // CULLS
  logic [3:0] view_h;
  logic       cull;
  logic       front;

  assign view_h = tag_h[3:0];
  assign cull   = zero_r || (d_neg_r && cull_back[view_h]) || empty_h;
  assign front  = !d_neg_r && !zero_r;

  // OUTPUT REGISTERS
  logic         view_clk;
  logic         record_clk;
  logic         record_en;
  logic [3:0]   view_o;
  logic [1:0]   version_o;
  logic [254:0] record_o;
  logic         rec_valid_q;
  logic         cull_valid_q;

  assign record_en = valid[ROUND] && !cull;

  vmc_icg u_view_gate   (.clk(clk), .en(valid[ROUND]), .test_en(test_en), .gclk(view_clk));
  vmc_icg u_record_gate (.clk(clk), .en(record_en),    .test_en(test_en), .gclk(record_clk));

  always_ff @(posedge view_clk) begin
    view_o    <= view_h;
    version_o <= tag_h[5:4];
  end

  always_ff @(posedge record_clk) begin
    record_o <= {tag_h[5:4], front, tag_h[21:6], box_h, area_r, edges_h, y0_h, x0_h};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_q  <= 1'b0;
      cull_valid_q <= 1'b0;
    end else begin
      rec_valid_q  <= valid[ROUND] && !cull;
      cull_valid_q <= valid[ROUND] && cull;
    end
  end

  assign rec_valid  = rec_valid_q;
  assign rec_view   = view_o;
  assign rec_data   = {1'b0, record_o};
  assign cull_valid = cull_valid_q;
  assign cull_view    = view_o;
  assign cull_version = version_o;

endmodule

// Vertex lane: lens-matched w, inside tests, reciprocal, viewport transform and snap.
module vmc_lane
  import vmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         in_valid,
  input  logic [1:0]   in_vertex,
  input  logic [127:0] in_data,       // x, y, z, w
  input  logic [255:0] in_state,      // with vertex 0
  input  logic [21:0]  in_tag,        // with vertex 0

  output logic         code_valid,
  output logic [1:0]   code_vertex,
  output logic [5:0]   code_inside,
  output logic [127:0] code_data,     // x, y, z, w'
  output logic [21:0]  code_tag,      // with vertex 0

  output logic         out_valid,
  output logic [1:0]   out_vertex,
  output logic [23:0]  out_x,
  output logic [23:0]  out_y,
  output logic [5:0]   out_inside,
  output logic [21:0]  out_tag,       // with vertex 0
  output logic [63:0]  out_scissor    // with vertex 0
);

  // Offsets in cycles from entry, from the depths of the units: dot product 4 + MUL_SHARE, reciprocal 7,
  // viewport 5 and snap 1. With MUL_SHARE = 2 the viewport takes x in the first cycle of a vertex and y
  // in the second, so X waits one cycle for Y at the end. The package depths must agree with these.
  localparam int FDP_DEPTH  = LANE_CODE_LAT - 1;
  localparam int VIEW_START = FDP_DEPTH + 7;       // x enters the viewport
  localparam int SCALE_AT   = VIEW_START + 2;      // scale and offset enter the viewport

  // A copy's fields are written at entry and read last one cycle before the output, so an entry may be
  // reused ENTRIES * COPY_CYCLES cycles later
  localparam int ENTRIES = (LANE_DEPTH - 1 + COPY_CYCLES - 1) / COPY_CYCLES;

  // VALIDS AND CLOCK GATES
  // valid[k] marks a vertex k cycles after entry; side registers of offset k load on stage_clk[k]
  logic [LANE_DEPTH:0] valid;
  logic [LANE_DEPTH:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[LANE_DEPTH:1] <= '0;
    end else begin
      valid[LANE_DEPTH:1] <= valid[LANE_DEPTH-1:0];
    end
  end

  for (genvar k = 1; k <= LANE_DEPTH; k++) begin : g_gate
    vmc_icg u_icg (
      .clk     (clk),
      .en      (valid[k-1]),
      .test_en (test_en),
      .gclk    (stage_clk[k])
    );
  end

  // VERTEX NUMBER
  logic [LANE_DEPTH:0][1:0] vertex;
  logic [LANE_DEPTH:0]      first;      // vertex 0 of a copy

  assign vertex[0] = in_vertex;

  for (genvar k = 1; k <= LANE_DEPTH; k++) begin : g_vertex
    logic [1:0] number;

    always_ff @(posedge stage_clk[k]) begin
      number <= vertex[k-1];
    end

    assign vertex[k] = number;
  end

  for (genvar k = 0; k <= LANE_DEPTH; k++) begin : g_first
    assign first[k] = valid[k] & (vertex[k] == 2'd0);
  end

  // COPY FIELDS
  // Each copy writes its view-state fields and tag once; every reader keeps its own pointer and copies
  // the entry into a holding register as vertex 0 passes. Pointers are one-hot rings.
  localparam int FIELDS = 214;          // tag, scissor, oy, ox, sy, sx

  logic [ENTRIES-1:0]               write_pointer;
  logic [ENTRIES-1:0]               entry_clk;
  logic [ENTRIES-1:0][FIELDS-1:0]   entry;
  logic [FIELDS-1:0]                fields_in;

  assign fields_in = {in_tag, in_state[255:64]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
    end else if (first[0]) begin
      write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    vmc_icg u_icg (
      .clk     (clk),
      .en      (first[0] & write_pointer[e]),
      .test_en (test_en),
      .gclk    (entry_clk[e])
    );

    logic [FIELDS-1:0] fields;

    always_ff @(posedge entry_clk[e]) begin
      fields <= fields_in;
    end

    assign entry[e] = fields;
  end

  // Readers: code tag, viewport and output, each loading as vertex 0 reaches the offset before use.
  // With MUL_SHARE = 2 the viewport fields are read one cycle earlier, so that the x or y field can be
  // picked into a register ahead of the viewport.
  localparam int READERS = 3;
  localparam int READ_AT [READERS] = '{LANE_CODE_LAT - 1, SCALE_AT - MUL_SHARE, LANE_DEPTH - 1};

  logic [READERS-1:0][FIELDS-1:0] read_fields;
  logic [READERS-1:0]             read_clk;

  for (genvar n = 0; n < READERS; n++) begin : g_reader
    logic [ENTRIES-1:0] read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= ENTRIES'(1);
      end else if (first[READ_AT[n]]) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
    end

    always_comb begin
      read_fields[n] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_fields[n] = read_fields[n] | ({FIELDS{read_pointer[e]}} & entry[e]);
      end
    end

    vmc_icg u_icg (
      .clk     (clk),
      .en      (first[READ_AT[n]]),
      .test_en (test_en),
      .gclk    (read_clk[n])
    );
  end

  logic [21:0] code_tag_held;
  logic [63:0] scale_held;             // sy, sx
  logic [63:0] offset_held;            // oy, ox

  always_ff @(posedge read_clk[0]) begin
    code_tag_held <= read_fields[0][213:192];
  end

  always_ff @(posedge read_clk[1]) begin
    scale_held  <= read_fields[1][63:0];
    offset_held <= read_fields[1][127:64];
  end

  always_ff @(posedge read_clk[2]) begin
    out_tag     <= read_fields[2][213:192];
    out_scissor <= read_fields[2][191:128];
  end

  // LENS COEFFICIENTS
  // Vertex 0 takes A and B straight from the view-state word, later vertices from the copy held here
  logic [63:0] coefficient_held;
  logic        coefficient_clk;
  logic [31:0] coefficient_a;
  logic [31:0] coefficient_b;

  vmc_icg u_icg_coefficient (
    .clk     (clk),
    .en      (first[0]),
    .test_en (test_en),
    .gclk    (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_held <= in_state[63:0];
  end

  assign coefficient_a = (in_vertex == 2'd0) ? in_state[31:0] : coefficient_held[31:0];
  assign coefficient_b = (in_vertex == 2'd0) ? in_state[63:32] : coefficient_held[63:32];

  // DOT PRODUCT
  logic        fdp_valid;
  logic [31:0] w_prime;

  vmc_fdp #(.MUL_SHARE(MUL_SHARE)) u_fdp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_w      (in_data[127:96]),
    .in_a      (coefficient_a),
    .in_x      (in_data[31:0]),
    .in_b      (coefficient_b),
    .in_y      (in_data[63:32]),
    .out_valid (fdp_valid),
    .out_w     (w_prime)
  );

  // VERTEX DATA
  // x, y and z travel to the inside tests, then x and y on to the viewport
  logic [FDP_DEPTH:1][95:0]                xyz;
  logic [VIEW_START:LANE_CODE_LAT+1][63:0] xy;

  for (genvar k = 1; k <= FDP_DEPTH; k++) begin : g_xyz
    logic [95:0] coordinates;

    if (k == 1) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        coordinates <= in_data[95:0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        coordinates <= xyz[k-1];
      end
    end

    assign xyz[k] = coordinates;
  end

  // INSIDE TESTS
  logic [5:0] passed;

  vmc_clipcode u_clipcode (
    .in_x   (xyz[FDP_DEPTH][31:0]),
    .in_y   (xyz[FDP_DEPTH][63:32]),
    .in_z   (xyz[FDP_DEPTH][95:64]),
    .in_w   (w_prime),
    .passed (passed)
  );

  always_ff @(posedge stage_clk[LANE_CODE_LAT]) begin
    code_vertex <= vertex[FDP_DEPTH];
    code_inside <= passed;
    code_data   <= {w_prime, xyz[FDP_DEPTH]};
  end

  assign code_valid = valid[LANE_CODE_LAT];
  assign code_tag   = code_tag_held;

  for (genvar k = LANE_CODE_LAT + 1; k <= VIEW_START; k++) begin : g_xy
    logic [63:0] coordinates;

    if (k == LANE_CODE_LAT + 1) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        coordinates <= code_data[63:0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        coordinates <= xy[k-1];
      end
    end

    assign xy[k] = coordinates;
  end

  // Inside bits wait for the coordinates
  logic [LANE_DEPTH:LANE_CODE_LAT+1][5:0] inside_delay;

  for (genvar k = LANE_CODE_LAT + 1; k <= LANE_DEPTH; k++) begin : g_inside
    logic [5:0] tests;

    if (k == LANE_CODE_LAT + 1) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        tests <= code_inside;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        tests <= inside_delay[k-1];
      end
    end

    assign inside_delay[k] = tests;
  end

  // RECIPROCAL
  logic        recip_valid;
  logic [31:0] reciprocal;

  vmc_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (fdp_valid),
    .in_v      (w_prime),
    .out_valid (recip_valid),
    .out_r     (reciprocal)
  );

  // VIEWPORT AND SNAP
  if (MUL_SHARE == 1) begin : g_two_paths
    logic [1:0]        path_valid;
    logic [1:0][83:0]  path_sum;
    logic [1:0]        path_zero;
    logic [1:0][23:0]  snapped;

    for (genvar c = 0; c < 2; c++) begin : g_path
      vmc_viewport u_viewport (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_en   (test_en),
        .in_valid  (recip_valid),
        .in_coord  (xy[VIEW_START][32*c +: 32]),
        .in_r      (reciprocal),
        .in_scale  (scale_held[32*c +: 32]),
        .in_offset (offset_held[32*c +: 32]),
        .out_valid (path_valid[c]),
        .out_sum   (path_sum[c]),
        .out_zero  (path_zero[c])
      );

      vmc_snap u_snap (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_en   (test_en),
        .in_valid  (path_valid[c]),
        .in_sum    (path_sum[c]),
        .in_zero   (path_zero[c]),
        .out_valid (),
        .out_q     (snapped[c])
      );
    end

    assign out_x = snapped[0];
    assign out_y = snapped[1];
  end else begin : g_shared_path
    // x in the first cycle of a vertex and y in the second; each operand is picked into a register one
    // cycle ahead, so no select sits in front of a multiplier
    logic        coord_clk;
    logic        scale_clk;
    logic [31:0] coord_op;
    logic [31:0] scale_op;
    logic [31:0] offset_op;
    logic        path_valid;
    logic [83:0] path_sum;
    logic        path_zero;
    logic [23:0] snapped;
    logic [23:0] x_held;

    vmc_icg u_icg_coord (
      .clk     (clk),
      .en      (valid[VIEW_START-1] | valid[VIEW_START]),
      .test_en (test_en),
      .gclk    (coord_clk)
    );

    vmc_icg u_icg_scale (
      .clk     (clk),
      .en      (valid[SCALE_AT-1] | valid[SCALE_AT]),
      .test_en (test_en),
      .gclk    (scale_clk)
    );

    always_ff @(posedge coord_clk) begin
      coord_op <= valid[VIEW_START-1] ? xy[VIEW_START-1][31:0] : xy[VIEW_START][63:32];
    end

    always_ff @(posedge scale_clk) begin
      scale_op  <= valid[SCALE_AT-1] ? scale_held[31:0] : scale_held[63:32];
      offset_op <= valid[SCALE_AT-1] ? offset_held[31:0] : offset_held[63:32];
    end

    vmc_viewport u_viewport (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .in_valid  (valid[VIEW_START] | valid[VIEW_START+1]),
      .in_coord  (coord_op),
      .in_r      (reciprocal),
      .in_scale  (scale_op),
      .in_offset (offset_op),
      .out_valid (path_valid),
      .out_sum   (path_sum),
      .out_zero  (path_zero)
    );

    vmc_snap u_snap (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .in_valid  (path_valid),
      .in_sum    (path_sum),
      .in_zero   (path_zero),
      .out_valid (),
      .out_q     (snapped)
    );

    always_ff @(posedge stage_clk[LANE_DEPTH]) begin
      x_held <= snapped;
    end

    assign out_x = x_held;
    assign out_y = snapped;
  end

  // OUTPUTS
  assign out_valid  = valid[LANE_DEPTH];
  assign out_vertex = vertex[LANE_DEPTH];
  assign out_inside = inside_delay[LANE_DEPTH];

endmodule

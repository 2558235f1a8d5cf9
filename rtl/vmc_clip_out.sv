// Clip decision per copy and the buffer of copies that leave on the clip port.
module vmc_clip_out
  import vmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_en,

  // LANE CODES
  input  logic                               code_valid,
  input  logic [1:0]                         code_vertex,
  input  logic [5:0]                         code_inside,
  input  logic [127:0]                       code_data,
  input  logic [TAG_W-1:0]                   code_tag,

  // CLIP PORT
  output logic                               clip_valid,
  input  logic                               clip_ready,
  output logic [3:0]                         clip_view,
  output logic [1:0]                         clip_version,
  output logic [15:0]                        clip_handle,
  output logic [383:0]                       clip_vertex,

  // SCHEDULER
  output logic                               decided,
  output logic                               ret_valid,
  output logic [3:0]                         ret_view,
  output logic [$clog2(CLIP_DEPTH+1)-1:0]    occupancy,

  // VERSION COUNTS
  output logic                               rej_valid,
  output logic [1:0]                         rej_version,
  output logic                               sent_valid,
  output logic [1:0]                         sent_version
);

  localparam int OCC_W = $clog2(CLIP_DEPTH + 1);

  // CODES OF THE COPY IN ARRIVAL
  logic       take0;
  logic       take1;
  logic       third;
  logic       code_clk;
  logic [5:0] inside0_q;
  logic [5:0] inside1_q;
  logic [3:0] view_q;
  logic [1:0] version_q;

  assign take0 = code_valid && code_vertex == 2'd0;
  assign take1 = code_valid && code_vertex == 2'd1;
  assign third = code_valid && code_vertex == 2'd2;

  vmc_icg u_code_gate (.clk(clk), .en(take0 || take1), .test_en(test_en), .gclk(code_clk));

  always_ff @(posedge code_clk) begin
    if (take0) begin
      inside0_q <= code_inside;
      view_q    <= code_tag[3:0];
      version_q <= code_tag[5:4];
    end
    if (take1) inside1_q <= code_inside;
  end

  // DECISION
  logic all_inside;
  logic reject;
  logic push;

  assign all_inside = &(inside0_q & inside1_q & code_inside);
  assign reject     = |(~inside0_q & ~inside1_q & ~code_inside);
  assign push       = third && !all_inside && !reject;

  // QUEUE CONTROL
  // The copy at the head of the queue sits in the port register, so the clip port is driven from flops. The
  // other CLIP_DEPTH - 1 copies wait in entries with one-hot pointers. A copy whose first vertex finds no copy
  // waiting and the port register free, or leaving, is written straight into the port register.
  localparam int ENTRIES = CLIP_DEPTH - 1;

  logic [ENTRIES-1:0] wr_ptr;
  logic [ENTRIES-1:0] rd_ptr;
  logic [OCC_W-1:0]   waiting;        // copies in the entries
  logic [OCC_W-1:0]   count;
  logic               head_valid;
  logic               to_head;        // the copy in arrival is written into the port register
  logic               direct0;
  logic               pop;
  logic               refill;
  logic               push_head;
  logic               push_entry;

  assign direct0    = (!head_valid || pop) && waiting == '0;
  assign pop        = clip_valid && clip_ready;
  assign refill     = (!head_valid || pop) && waiting != '0;
  assign push_head  = push && to_head;
  assign push_entry = push && !to_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= ENTRIES'(1);
      rd_ptr     <= ENTRIES'(1);
      waiting    <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      to_head    <= 1'b0;
    end else begin
      if (push_entry) wr_ptr <= {wr_ptr[ENTRIES-2:0], wr_ptr[ENTRIES-1]};
      if (refill)     rd_ptr <= {rd_ptr[ENTRIES-2:0], rd_ptr[ENTRIES-1]};
      if (take0)      to_head <= direct0;
      waiting    <= waiting + OCC_W'(push_entry) - OCC_W'(refill);
      count      <= count + OCC_W'(push) - OCC_W'(pop);
      head_valid <= (head_valid && !pop) || refill || push_head;
    end
  end

  assign clip_valid = head_valid && rst_n;
  assign occupancy  = count;

  // ASSERTIONS
  // Checks start on the edge after the reset has been low on two successive edges, so that a simulation from
  // random flop values stays quiet until the reset has acted, also on flops behind a clock gate. Only the checks
  // read these flops, and synthesis drops them. The count could live inside the assertion only as a sequence of
  // open length, which Verilator and Yosys do not take.
  logic [1:0] reset_edges = 2'd0;       // successive edges with the reset low, up to two
  logic       reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)           reset_edges <= 2'd0;
    else if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;
    if (reset_edges == 2'd2)      reset_seen  <= 1'b1;
  end

  // A vertex that arrives while every entry is held would overwrite a waiting copy.
  overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
    !(code_valid && count == OCC_W'(CLIP_DEPTH)));

  // ENTRIES
  // Each vertex is written into the entry under the write pointer as it arrives. The entry is kept only when the
  // third vertex decides to clip, by moving the pointer on.
  logic [383:0]     masked_vertex [ENTRIES];
  logic [TAG_W-1:0] masked_tag    [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [TAG_W-1:0] tag_q;

    for (genvar k = 0; k < 3; k++) begin : g_vertex
      logic         vertex_clk;
      logic [127:0] data_q;

      vmc_icg u_gate (
        .clk     (clk),
        .en      (code_valid && code_vertex == 2'(k) && wr_ptr[e] && !(k == 0 ? direct0 : to_head)),
        .test_en (test_en),
        .gclk    (vertex_clk)
      );

      always_ff @(posedge vertex_clk) data_q <= code_data;

      if (k == 0) begin : g_tag
        always_ff @(posedge vertex_clk) tag_q <= code_tag;
      end
    end

    assign masked_vertex[e] = {g_vertex[2].data_q, g_vertex[1].data_q, g_vertex[0].data_q} & {384{rd_ptr[e]}};
    assign masked_tag[e]    = tag_q & {TAG_W{rd_ptr[e]}};
  end

  logic [383:0]     oldest_vertex;
  logic [TAG_W-1:0] oldest_tag;

  always_comb begin
    oldest_vertex = '0;
    oldest_tag    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_vertex = oldest_vertex | masked_vertex[e];
      oldest_tag    = oldest_tag    | masked_tag[e];
    end
  end

  // PORT REGISTER
  // Direct writes happen only with no copy waiting and refills only with one, so the data select is the waiting
  // count alone and clip_ready reaches only the gate enables.
  logic [TAG_W-1:0] head_tag;
  logic             none_waiting;

  assign none_waiting = waiting == '0;

  for (genvar k = 0; k < 3; k++) begin : g_head
    logic         head_clk;
    logic         direct;
    logic [127:0] data_q;

    assign direct = code_valid && code_vertex == 2'(k) && (k == 0 ? direct0 : to_head);

    vmc_icg u_gate (.clk(clk), .en(direct || refill), .test_en(test_en), .gclk(head_clk));

    always_ff @(posedge head_clk) data_q <= none_waiting ? code_data : oldest_vertex[128*k +: 128];

    if (k == 0) begin : g_tag
      always_ff @(posedge head_clk) head_tag <= none_waiting ? code_tag : oldest_tag;
    end
  end

  assign clip_vertex  = {g_head[2].data_q, g_head[1].data_q, g_head[0].data_q};
  assign clip_view    = head_tag[3:0];
  assign clip_version = head_tag[5:4];
  assign clip_handle  = head_tag[21:6];

  // RETURNS TO THE SCHEDULER
  // decided pulses in the cycle the third vertex arrives, while occupancy counts a clipped copy from the next cycle.
  logic       ret_valid_q;
  logic       rej_valid_q;
  logic       ret_clk;
  logic [3:0] ret_view_q;
  logic [1:0] rej_version_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      rej_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= third && !all_inside;
      rej_valid_q <= third && !all_inside && reject;
    end
  end

  vmc_icg u_ret_gate (.clk(clk), .en(third), .test_en(test_en), .gclk(ret_clk));

  always_ff @(posedge ret_clk) begin
    ret_view_q    <= view_q;
    rej_version_q <= version_q;
  end

  assign decided     = third;
  assign ret_valid   = ret_valid_q;
  assign ret_view    = ret_view_q;
  assign rej_valid   = rej_valid_q;
  assign rej_version = rej_version_q;

  // TRANSFERS
  // Registered here, beside the clip pins, so that clip_ready reaches only local flops.
  logic       sent_valid_q;
  logic       sent_clk;
  logic [1:0] sent_version_q;

  always_ff @(posedge clk) begin
    if (!rst_n) sent_valid_q <= 1'b0;
    else        sent_valid_q <= pop;
  end

  vmc_icg u_sent_gate (.clk(clk), .en(pop), .test_en(test_en), .gclk(sent_clk));

  always_ff @(posedge sent_clk) sent_version_q <= clip_version;

  assign sent_valid   = sent_valid_q;
  assign sent_version = sent_version_q;

endmodule

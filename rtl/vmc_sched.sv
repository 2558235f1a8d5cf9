// Copy scheduler: credits, round robin over the views, clip-buffer reservation and the lane feed.
module vmc_sched
  import vmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // HEAD ENTRIES
  input  logic [VIEWS-1:0]    head_valid,
  input  logic [10*VIEWS-1:0] head_entry,
  output logic                pop_valid,
  output logic [3:0]          pop_view,

  // CREDITS
  input  logic [VIEWS-1:0]    credit_return,
  input  logic                ret_valid,
  input  logic [3:0]          ret_view,
  input  logic                cull_valid,
  input  logic [3:0]          cull_view,
  output logic [VIEWS-1:0]    credit_err_set,

  // CLIP BUFFER
  input  logic [$clog2(CLIP_DEPTH+1)-1:0] clip_occupancy,
  input  logic                decided,

  // VIEW STATE READ
  output logic                vs_rd_en,
  output logic [5:0]          vs_rd_addr,
  input  logic [255:0]        vs_rd_data,

  // STORE READS
  output logic [2:0]          rd_vertex_en,
  output logic                rd_handle_en,
  output logic [7:0]          rd_index,
  input  logic [383:0]        rd_vertex,
  input  logic [15:0]         rd_handle,
  output logic                frame_busy,
  output logic [7:0]          frame_index,

  // LANE FEED
  output logic                lane_valid,
  output logic [1:0]          lane_vertex,
  output logic [127:0]        lane_data,
  output logic [255:0]        lane_state,
  output logic [TAG_W-1:0]    lane_tag
);

  // Frame cycle 0 reads vertex 0, the handle and the view state. Vertex k is read in frame cycle k*MUL_SHARE,
  // captured one cycle later and given to the lane the cycle after that.
  localparam int FRAME_LAST = 2 * MUL_SHARE + 2;

  // CREDIT STATE
  logic [VIEWS-1:0] credit_nonzero;
  logic [4:0]       credit [VIEWS];

  // ISSUE DECISION
  // Every input of the decision comes from a flop: head valids, credit flags, the gap counter and the reservation.
  logic             gap_zero;
  logic             reserve_ok;
  logic [2:0]       gap;
  logic [3:0]       last_view;
  logic [VIEWS-1:0] eligible;
  logic [VIEWS-1:0] after_last;
  logic [VIEWS-1:0] upper;
  logic [VIEWS-1:0] pick;
  logic             issue;
  logic [3:0]       pick_view;

  function automatic logic [VIEWS-1:0] lowest_one(input logic [VIEWS-1:0] bits);
    logic found;
    found = 1'b0;
    for (int v = 0; v < VIEWS; v++) begin
      lowest_one[v] = bits[v] && !found;
      found         = found || bits[v];
    end
  endfunction

  assign eligible = head_valid & credit_nonzero;

  always_comb begin
    for (int v = 0; v < VIEWS; v++)
      after_last[v] = 4'(v) > last_view;
  end

  assign upper = eligible & after_last;
  assign pick  = (|upper) ? lowest_one(upper) : lowest_one(eligible);
  assign issue = gap_zero && reserve_ok && (|eligible);

  always_comb begin
    pick_view = '0;
    for (int v = 0; v < VIEWS; v++)
      if (pick[v]) pick_view = 4'(v);
  end

  // ISSUE REGISTER
  logic                issue_clk;
  logic [VIEWS-1:0]    grant_q;
  logic [3:0]          view_q;
  logic [FRAME_LAST:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage     <= '0;
      gap       <= '0;
      gap_zero  <= 1'b1;
      last_view <= 4'(VIEWS - 1);
    end else begin
      stage <= {stage[FRAME_LAST-1:0], issue};
      if (issue) begin
        gap       <= 3'(COPY_CYCLES - 1);
        gap_zero  <= 1'b0;
        last_view <= pick_view;
      end else begin
        gap      <= (gap == '0) ? gap : gap - 3'd1;
        gap_zero <= gap <= 3'd1;
      end
    end
  end

  vmc_icg u_issue_gate (.clk(clk), .en(issue), .test_en(test_en), .gclk(issue_clk));

  always_ff @(posedge issue_clk) begin
    grant_q <= pick;
    view_q  <= pick_view;
  end

  // FRAME CYCLE 0
  logic             frame_clk;
  logic [9:0]       entry;
  logic [1:0]       frame_version;
  logic [3:0]       frame_view;

  always_comb begin
    entry = '0;
    for (int v = 0; v < VIEWS; v++)
      entry = entry | ({10{grant_q[v]}} & head_entry[10*v +: 10]);
  end

  assign pop_valid    = stage[0];
  assign pop_view     = view_q;
  assign vs_rd_en     = stage[0];
  assign vs_rd_addr   = {entry[9:8], view_q};
  assign rd_handle_en = stage[0];
  assign rd_index     = stage[0] ? entry[7:0] : frame_index;

  for (genvar k = 0; k < 3; k++) begin : g_read
    assign rd_vertex_en[k] = stage[k * MUL_SHARE];
  end

  vmc_icg u_frame_gate (.clk(clk), .en(stage[0]), .test_en(test_en), .gclk(frame_clk));

  always_ff @(posedge frame_clk) begin
    frame_index   <= entry[7:0];
    frame_version <= entry[9:8];
    frame_view    <= view_q;
  end

  assign frame_busy = |stage[2*MUL_SHARE:1];

  // FRAME CYCLE 1
  logic             state_clk;
  logic [255:0]     state_q;
  logic [TAG_W-1:0] tag_q;

  vmc_icg u_state_gate (.clk(clk), .en(stage[1]), .test_en(test_en), .gclk(state_clk));

  always_ff @(posedge state_clk) begin
    state_q <= vs_rd_data;
    tag_q   <= {rd_handle, frame_version, frame_view};
  end

  // LANE FEED
  logic [2:0]       capture;
  logic             feed_clk;
  logic             feed_valid;
  logic [1:0]       feed_vertex;
  logic [127:0]     feed_data;

  for (genvar k = 0; k < 3; k++) begin : g_capture
    assign capture[k] = stage[k * MUL_SHARE + 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid  <= 1'b0;
      feed_vertex <= '0;
    end else begin
      feed_valid  <= |capture;
      feed_vertex <= {capture[2], capture[1]};
    end
  end

  vmc_icg u_feed_gate (.clk(clk), .en(|capture), .test_en(test_en), .gclk(feed_clk));

  always_ff @(posedge feed_clk) begin
    feed_data <= ({128{capture[0]}} & rd_vertex[127:0])
               | ({128{capture[1]}} & rd_vertex[255:128])
               | ({128{capture[2]}} & rd_vertex[383:256]);
  end

  assign lane_valid  = feed_valid;
  assign lane_vertex = feed_vertex;
  assign lane_data   = feed_data;
  assign lane_state  = state_q;
  assign lane_tag    = tag_q;

  // CREDIT COUNTERS
  // Returns from inside the block are registered first. Their extra cycle costs nothing, as the credit is not
  // needed again for about twelve copies.
  logic             return_clk;
  logic             credit_clk;
  logic             returning;
  logic             credit_change;
  logic [VIEWS-1:0] ret_hot;
  logic [VIEWS-1:0] cull_hot;
  logic [VIEWS-1:0] issue_hot;
  logic [VIEWS-1:0] overflow;

  assign returning = ret_valid || cull_valid || (|ret_hot) || (|cull_hot) || !rst_n;

  vmc_icg u_return_gate (.clk(clk), .en(returning), .test_en(test_en), .gclk(return_clk));

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      ret_hot  <= '0;
      cull_hot <= '0;
    end else begin
      ret_hot  <= '0;
      cull_hot <= '0;
      if (ret_valid)  ret_hot[ret_view]   <= 1'b1;
      if (cull_valid) cull_hot[cull_view] <= 1'b1;
    end
  end

  assign issue_hot     = grant_q & {VIEWS{stage[0]}};
  assign credit_change = stage[0] || (|credit_return) || (|ret_hot) || (|cull_hot) || !rst_n;

  vmc_icg u_credit_gate (.clk(clk), .en(credit_change), .test_en(test_en), .gclk(credit_clk));

  for (genvar v = 0; v < VIEWS; v++) begin : g_credit
    logic [5:0] sum;

    assign sum         = 6'(credit[v]) + 6'(credit_return[v]) + 6'(ret_hot[v]) + 6'(cull_hot[v]) - 6'(issue_hot[v]);
    assign overflow[v] = sum > 6'(CREDITS);

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        credit[v]         <= 5'(CREDITS);
        credit_nonzero[v] <= 1'b1;
      end else begin
        credit[v]         <= overflow[v] ? 5'(CREDITS) : sum[4:0];
        credit_nonzero[v] <= sum != '0;
      end
    end
  end

  // The error pulse stays on the free clock, so that it lasts exactly one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) credit_err_set <= '0;
    else        credit_err_set <= overflow;
  end

  // CLIP BUFFER RESERVATION
  // A decision is counted off one cycle late, which can only hold back an issue, never let one through early.
  logic             decided_q;
  logic [3:0]       undecided;
  logic [3:0]       undecided_next;

  assign undecided_next = undecided + 4'(stage[0]) - 4'(decided_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_q  <= 1'b0;
      undecided  <= '0;
      reserve_ok <= 1'b1;
    end else begin
      decided_q  <= decided;
      undecided  <= undecided_next;
      reserve_ok <= 5'(clip_occupancy) + 5'(undecided_next) < 5'(CLIP_DEPTH);
    end
  end

endmodule

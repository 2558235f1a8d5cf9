// Intake register: takes primitives, writes them into the store and pushes them to the view FIFOs.
module vmc_intake
  import vmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // INTAKE PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [415:0]     in_prim,

  // VERSION COUNTS
  input  logic [1:0]       cur_version,
  output logic             ver_inc_valid,
  output logic [1:0]       ver_inc_version,
  output logic [4:0]       ver_inc_count,

  // STORE
  output logic [2:0]       wr_vertex_req,
  output logic             wr_mask_req,
  output logic [383:0]     wr_vertex,
  output logic [31:0]      wr_mask_handle,
  input  logic [2:0]       wr_vertex_grant,
  input  logic             wr_mask_grant,
  input  logic [7:0]       alloc_index,
  input  logic             alloc_room,
  output logic             alloc_commit,

  // VIEW FIFOS
  output logic             push_valid,
  output logic             push_settled,
  output logic [VIEWS-1:0] push_mask,
  output logic [9:0]       push_entry,
  input  logic [VIEWS-1:0] push_done
);

  // HANDSHAKE
  logic             ready_q;
  logic             take;
  logic [VIEWS-1:0] in_mask;

  // The flop is set in reset, so that the port is ready in the first cycle after the synchronizer releases.
  assign in_ready = ready_q && rst_n;
  assign take     = in_valid && in_ready;
  assign in_mask  = in_prim[399:384];

  // TWO-ENTRY QUEUE
  // The hold entry is written into the store and pushed; the skid entry waits behind it. A primitive with an
  // empty mask passes through the hold entry in one cycle without a write, which keeps the mask off the port's
  // load and clock-gate enables.
  logic             hold_valid;
  logic             hold_valid_next;
  logic             hold_empty;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             skid_empty;
  logic             hold_done;
  logic             hold_free;
  logic             hold_load;
  logic             skid_load;
  logic             hold_from_skid;
  logic [415:0]     hold_prim;
  logic [1:0]       hold_version;
  logic [415:0]     skid_prim;
  logic [1:0]       skid_version;
  logic             hold_clk;
  logic             skid_clk;

  assign hold_free      = !hold_valid || hold_done;
  assign hold_from_skid = skid_valid;
  assign hold_load      = hold_free && (skid_valid || take);
  assign skid_load      = take && !(hold_free && !skid_valid);

  assign hold_valid_next = hold_load || (hold_valid && !hold_done);
  assign skid_valid_next = skid_load || (skid_valid && !hold_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      hold_valid <= hold_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= !(hold_valid_next && skid_valid_next);
    end
  end

  vmc_icg u_hold_gate (.clk(clk), .en(hold_load), .test_en(test_en), .gclk(hold_clk));
  vmc_icg u_skid_gate (.clk(clk), .en(skid_load), .test_en(test_en), .gclk(skid_clk));

  always_ff @(posedge hold_clk) begin
    if (hold_from_skid) begin
      hold_prim    <= skid_prim;
      hold_version <= skid_version;
      hold_empty   <= skid_empty;
    end else begin
      hold_prim    <= in_prim;
      hold_version <= cur_version;
      hold_empty   <= in_mask == '0;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_prim    <= in_prim;
    skid_version <= cur_version;
    skid_empty   <= in_mask == '0;
  end

  // VERSION COUNT INCREMENT
  // The count goes out two cycles after the handshake, from a registered mask and then a registered sum, so that
  // neither the port nor the counters in the registers see the population count. A copy's view-state read, which
  // counts it down, comes two cycles later still.
  logic             inc_clk;
  logic             count_clk;
  logic             inc_valid_q;
  logic             count_valid_q;
  logic [1:0]       inc_version_q;
  logic [1:0]       count_version_q;
  logic [VIEWS-1:0] inc_mask_q;
  logic [4:0]       copies;
  logic [4:0]       copies_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid_q   <= 1'b0;
      count_valid_q <= 1'b0;
    end else begin
      inc_valid_q   <= take;
      count_valid_q <= inc_valid_q && (|inc_mask_q);
    end
  end

  vmc_icg u_inc_gate   (.clk(clk), .en(take),        .test_en(test_en), .gclk(inc_clk));
  vmc_icg u_count_gate (.clk(clk), .en(inc_valid_q), .test_en(test_en), .gclk(count_clk));

  always_ff @(posedge inc_clk) begin
    inc_version_q <= cur_version;
    inc_mask_q    <= in_mask;
  end

  always_comb begin
    copies = '0;
    for (int v = 0; v < VIEWS; v++)
      copies = copies + 5'(inc_mask_q[v]);
  end

  always_ff @(posedge count_clk) begin
    count_version_q <= inc_version_q;
    copies_q        <= copies;
  end

  assign ver_inc_valid   = count_valid_q;
  assign ver_inc_version = count_version_q;
  assign ver_inc_count   = copies_q;

  // STORE WRITES
  logic             active;
  logic [2:0]       vertex_written;
  logic             mask_written;
  logic             store_written;

  assign active         = hold_valid && !hold_empty && alloc_room;
  assign wr_vertex_req  = {3{active}} & ~vertex_written;
  assign wr_mask_req    = active && !mask_written;
  assign wr_vertex      = hold_prim[383:0];
  assign wr_mask_handle = {hold_prim[415:400], hold_prim[399:384]};

  // Pushes wait until the last store write goes in, so that no copy can read an entry before it is written.
  assign store_written  = (&(vertex_written | wr_vertex_grant)) && (mask_written || wr_mask_grant);

  // FIFO PUSHES
  // A push into an empty view goes into its head flops in the cycle of the last store write. A push into the
  // macro waits until the writes are done in earlier cycles, to keep the grants off the macro's address path.
  logic [VIEWS-1:0] push_left;

  assign push_valid   = active && store_written;
  assign push_settled = active && (&vertex_written) && mask_written;
  assign push_mask    = push_left;
  assign push_entry   = {hold_version, alloc_index};

  assign alloc_commit = push_valid && ((push_left & ~push_done) == '0);
  assign hold_done    = alloc_commit || (hold_valid && hold_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_written <= '0;
      mask_written   <= 1'b0;
      push_left      <= '0;
    end else if (hold_load) begin
      vertex_written <= '0;
      mask_written   <= 1'b0;
      push_left      <= hold_from_skid ? skid_prim[399:384] : in_mask;
    end else if (hold_valid) begin
      vertex_written <= vertex_written | wr_vertex_grant;
      mask_written   <= mask_written || wr_mask_grant;
      if (push_valid)
        push_left <= push_left & ~push_done;
    end
  end

endmodule

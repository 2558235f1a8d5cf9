// Sixteen per-view FIFOs in one macro, with each view's head entry held in flops.
module vmc_viewfifo
  import vmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // PUSH
  input  logic                push_valid,
  input  logic                push_settled,
  input  logic [VIEWS-1:0]    push_mask,
  input  logic [9:0]          push_entry,
  output logic [VIEWS-1:0]    push_done,

  // POP
  input  logic                pop_valid,
  input  logic [3:0]          pop_view,

  // HEAD ENTRIES
  output logic [VIEWS-1:0]    head_valid,
  output logic [10*VIEWS-1:0] head_entry
);

  // VIEW STATE
  // An entry sits in the head flops, in flight from the macro, or in the view's part of the macro.
  logic [VIEWS-1:0] pop_hot;
  logic [VIEWS-1:0] in_flight;
  logic [VIEWS-1:0] head_free;
  logic [VIEWS-1:0] refill_pick;
  logic [VIEWS-1:0] bypass_ok;
  logic [VIEWS-1:0] bypass_push;
  logic [VIEWS-1:0] macro_want;
  logic [VIEWS-1:0] macro_pick;
  logic [VIEWS-1:0] full;
  logic [4:0]       stored    [VIEWS];    // entries in the macro
  logic [3:0]       read_ptr  [VIEWS];
  logic [3:0]       write_ptr [VIEWS];

  always_comb begin
    pop_hot = '0;
    if (pop_valid)
      pop_hot[pop_view] = 1'b1;
  end

  for (genvar v = 0; v < VIEWS; v++) begin : g_want
    assign head_free[v]   = !head_valid[v] || pop_hot[v];
    assign refill_pick[v] = pop_hot[v] && stored[v] != '0;
    assign bypass_ok[v]   = !head_valid[v] && !in_flight[v] && stored[v] == '0;
    assign bypass_push[v] = push_valid && push_mask[v] && bypass_ok[v];
    assign macro_want[v]  = push_settled && push_mask[v] && !bypass_ok[v] && !full[v];
  end

  // MACRO ARBITRATION
  // A head is refilled from the macro only in the cycle of its pop, because a push into the macro needs an
  // occupied head or one in flight. Pushes leave out the pop of the cycle: a view being popped takes no bypass,
  // and no push goes into the macro in the cycle of a pop, so the pop flop alone steers the address. Only one
  // pop comes per copy, so such a push waits one cycle.
  function automatic logic [VIEWS-1:0] lowest_one(input logic [VIEWS-1:0] bits);
    logic found;
    found = 1'b0;
    for (int v = 0; v < VIEWS; v++) begin
      lowest_one[v] = bits[v] && !found;
      found         = found || bits[v];
    end
  endfunction

  logic             refill_any;
  logic [VIEWS-1:0] push_first;

  assign refill_any  = pop_valid && stored[pop_view] != '0;
  assign push_first  = lowest_one(macro_want);
  assign macro_pick  = pop_valid ? '0 : push_first;
  assign push_done   = bypass_push | macro_pick;

  // ASSERTIONS
  // Checks start on the edge after the reset has been low on two successive edges, as in vmc_clip_out.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)           reset_edges <= 2'd0;
    else if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;
    if (reset_edges == 2'd2)      reset_seen  <= 1'b1;
  end

  // An empty head with entries behind it in the macro would never be refilled.
  stranded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
    (~head_valid & ~in_flight & ~pop_hot & ~bypass_ok) == '0);

  logic             fifo_enable;
  logic             fifo_write;
  logic [3:0]       push_view;
  logic [7:0]       push_address;
  logic [7:0]       fifo_address;
  logic [31:0]      fifo_rdata;

  always_comb begin
    push_view = '0;
    for (int v = 0; v < VIEWS; v++)
      if (push_first[v]) push_view = 4'(v);
  end

  assign push_address = {push_view, write_ptr[push_view]};
  assign fifo_write   = !pop_valid && (|macro_want);
  assign fifo_enable  = refill_any || fifo_write;
  assign fifo_address = pop_valid ? {pop_view, read_ptr[pop_view]} : push_address;

  vmc_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (fifo_enable),
    .we    (fifo_write),
    .addr  (fifo_address),
    .wdata ({22'd0, push_entry}),
    .rdata (fifo_rdata)
  );

  // POINTERS AND COUNTS
  // A view's flops are clocked only when it pushes, pops or refills, and throughout reset.
  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    logic view_clk;

    vmc_icg u_view_gate (
      .clk     (clk),
      .en      (pop_hot[v] || push_done[v] || refill_pick[v] || in_flight[v] || !rst_n),
      .test_en (test_en),
      .gclk    (view_clk)
    );

    // A full view takes no push, so it only leaves the full state on a pop.
    logic       head_valid_q;
    logic       in_flight_q;
    logic       full_q;
    logic [4:0] stored_q;
    logic [4:0] count_q;                  // all entries of the view
    logic [3:0] read_q;
    logic [3:0] write_q;

    always_ff @(posedge view_clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        in_flight_q  <= 1'b0;
        full_q       <= 1'b0;
        stored_q     <= '0;
        count_q      <= '0;
        read_q       <= '0;
        write_q      <= '0;
      end else begin
        head_valid_q <= in_flight[v] || bypass_push[v] || !head_free[v];
        in_flight_q  <= refill_pick[v];
        full_q       <= !pop_hot[v] && (full_q || (push_done[v] && count_q == 5'(FIFO_DEPTH - 1)));
        stored_q     <= stored_q + 5'(macro_pick[v]) - 5'(refill_pick[v]);
        count_q      <= count_q + 5'(push_done[v]) - 5'(pop_hot[v]);
        read_q       <= read_q + 4'(refill_pick[v]);
        write_q      <= write_q + 4'(macro_pick[v]);
      end
    end

    assign head_valid[v] = head_valid_q;
    assign in_flight[v]  = in_flight_q;
    assign full[v]       = full_q;
    assign stored[v]     = stored_q;
    assign read_ptr[v]   = read_q;
    assign write_ptr[v]  = write_q;

    // HEAD ENTRY
    logic       head_clk;
    logic [9:0] head_q;

    vmc_icg u_head_gate (.clk(clk), .en(in_flight[v] || bypass_push[v]), .test_en(test_en), .gclk(head_clk));

    always_ff @(posedge head_clk) begin
      if (in_flight[v]) head_q <= fifo_rdata[9:0];
      else              head_q <= push_entry;
    end

    assign head_entry[10*v +: 10] = head_q;
  end

endmodule

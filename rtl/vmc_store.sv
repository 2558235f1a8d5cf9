// Primitive store: vertex and mask/handle macros, allocation and in-order retire.
module vmc_store
  import vmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // INTAKE WRITES
  input  logic [2:0]       wr_vertex_req,
  input  logic             wr_mask_req,
  input  logic [383:0]     wr_vertex,
  input  logic [31:0]      wr_mask_handle,
  output logic [2:0]       wr_vertex_grant,
  output logic             wr_mask_grant,
  output logic [7:0]       alloc_index,
  output logic             alloc_room,
  input  logic             alloc_commit,

  // COPY READS
  input  logic [2:0]       rd_vertex_en,
  input  logic             rd_handle_en,
  input  logic [7:0]       rd_index,
  output logic [383:0]     rd_vertex,
  output logic [15:0]      rd_handle,

  // RETIRE
  input  logic             pop_valid,
  input  logic [3:0]       pop_view,
  input  logic             frame_busy,
  input  logic [7:0]       frame_index
);

  // POINTERS
  // The commit from intake arrives late in the cycle, so the next values are formed ahead and only selected by it.
  logic [8:0]       alloc_ptr;
  logic [8:0]       alloc_step;
  logic [8:0]       tail_ptr;
  logic [8:0]       used;
  logic [8:0]       used_up;
  logic [8:0]       used_down;
  logic             used_full;
  logic             used_almost;
  logic             retire;

  assign alloc_step  = alloc_ptr + 9'd1;
  assign used_up     = used + 9'd1;
  assign used_down   = used - 9'd1;
  assign used_full   = used == 9'(STORE_DEPTH);
  assign used_almost = used == 9'(STORE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr  <= '0;
      tail_ptr   <= '0;
      used       <= '0;
      alloc_room <= 1'b1;
    end else begin
      alloc_ptr  <= alloc_commit ? alloc_step : alloc_ptr;
      tail_ptr   <= tail_ptr + 9'(retire);
      if (alloc_commit && !retire)
        used <= used_up;
      else if (retire && !alloc_commit)
        used <= used_down;
      alloc_room <= retire || !(used_full || (used_almost && alloc_commit));
    end
  end

  assign alloc_index = alloc_ptr[7:0];

  // VERTEX MACROS
  // Copy reads own their slot, and an intake write of vertex k takes any cycle in which macro k is not read.
  for (genvar k = 0; k < 3; k++) begin : g_vertex
    logic       write;
    logic       enable;
    logic [7:0] address;

    assign write              = wr_vertex_req[k] && !rd_vertex_en[k];
    assign enable             = write || rd_vertex_en[k];
    assign address            = rd_vertex_en[k] ? rd_index : alloc_ptr[7:0];
    assign wr_vertex_grant[k] = write;

    vmc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (wr_vertex[128*k +: 128]),
      .rdata (rd_vertex[128*k +: 128])
    );
  end

  // MASK AND HANDLE MACRO
  // The copy's handle read comes first, then the intake write, then the read of the tail's mask.
  logic             tail_want;
  logic             tail_read;
  logic             tail_wait;
  logic             mask_loaded;
  logic             mask_enable;
  logic [7:0]       mask_address;
  logic [31:0]      mask_rdata;

  assign tail_want     = !mask_loaded && !tail_wait && (alloc_ptr != tail_ptr);
  assign wr_mask_grant = wr_mask_req && !rd_handle_en;
  assign tail_read     = tail_want && !rd_handle_en && !wr_mask_req;
  assign mask_enable   = rd_handle_en || wr_mask_req || tail_read;

  always_comb begin
    if (rd_handle_en)     mask_address = rd_index;
    else if (wr_mask_req) mask_address = alloc_ptr[7:0];
    else                  mask_address = tail_ptr[7:0];
  end

  vmc_sram_256x32 u_mask_sram (
    .clk   (clk),
    .ce    (mask_enable),
    .we    (wr_mask_grant),
    .addr  (mask_address),
    .wdata (wr_mask_handle),
    .rdata (mask_rdata)
  );

  assign rd_handle = mask_rdata[31:16];

  // TAIL MASK
  logic             tail_clk;
  logic [VIEWS-1:0] tail_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_wait   <= 1'b0;
      mask_loaded <= 1'b0;
    end else begin
      tail_wait   <= tail_read;
      mask_loaded <= (mask_loaded && !retire) || tail_wait;
    end
  end

  vmc_icg u_tail_gate (.clk(clk), .en(tail_wait), .test_en(test_en), .gclk(tail_clk));

  always_ff @(posedge tail_clk) begin
    tail_mask <= mask_rdata[15:0];
  end

  // POPPED AND NOT RETIRED
  // A view has popped the tail entry exactly when it has popped any live entry, because it pops in order and the
  // tail is the oldest live entry. So each view counts the entries it popped that have not yet retired.
  logic             ahead_clk;
  logic [VIEWS-1:0] pop_hot;
  logic [VIEWS-1:0] ahead_nonzero;
  logic [8:0]       ahead [VIEWS];

  always_comb begin
    pop_hot = '0;
    if (pop_valid)
      pop_hot[pop_view] = 1'b1;
  end

  vmc_icg u_ahead_gate (.clk(clk), .en(pop_valid || retire || !rst_n), .test_en(test_en), .gclk(ahead_clk));

  for (genvar v = 0; v < VIEWS; v++) begin : g_ahead
    logic       down;
    logic [8:0] count_next;

    assign down       = retire && tail_mask[v];
    assign count_next = ahead[v] + 9'(pop_hot[v]) - 9'(down);

    always_ff @(posedge ahead_clk) begin
      if (!rst_n) begin
        ahead[v]         <= '0;
        ahead_nonzero[v] <= 1'b0;
      end else begin
        ahead[v]         <= count_next;
        ahead_nonzero[v] <= count_next != '0;
      end
    end
  end

  // RETIRE
  // The tail waits while a copy of it still has store reads to make.
  assign retire = mask_loaded
               && ((tail_mask & ~ahead_nonzero) == '0)
               && !(frame_busy && frame_index == tail_ptr[7:0]);

endmodule

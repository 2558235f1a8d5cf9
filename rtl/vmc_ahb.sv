// AHB-Lite slave that carries each register transfer to the core clock domain.
module vmc_ahb (
  input  logic        fab_clk,
  input  logic        rst_n,            // fabric domain reset, changes on fab_clk edges
  input  logic        core_rst_n,       // core reset port, asynchronous
  input  logic        test_en,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // BRIDGE TO THE CORE
  output logic        bridge_req,
  output logic [9:0]  bridge_addr,      // haddr[11:2]
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  // CORE RESET ON THE FABRIC CLOCK
  // Retimed like the domain resets, because the synchronizer output falls at any time in the cycle.
  logic core_rst_fab_n;
  logic core_ready;

  vmc_rst_sync u_core_rst_sync (
    .clk       (fab_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_fab_n)
  );

  vmc_sync u_core_rst_retime (
    .clk (fab_clk),
    .d   (core_rst_fab_n),
    .q   (core_ready)
  );

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_seen;

  vmc_sync u_ack_sync (
    .clk (fab_clk),
    .d   (bridge_ack),
    .q   (ack_seen)
  );

  // STATE
  // The state flops are {busy, error, request}, so that HREADYOUT, HRESP and the request come straight from flops.
  localparam logic [2:0] IDLE   = 3'b000;
  localparam logic [2:0] START  = 3'b100;
  localparam logic [2:0] WAIT   = 3'b101;
  localparam logic [2:0] ERROR1 = 3'b110;
  localparam logic [2:0] ERROR2 = 3'b010;

  logic       busy;
  logic       error;
  logic       request;
  logic [2:0] state;
  logic [2:0] state_next;
  logic       accept;
  logic       offered;
  logic       format_ok;
  logic       launch;
  logic       complete;

  assign state = {busy, error, request};

  // An address phase is taken in IDLE and in either ERROR cycle. In the first ERROR cycle HREADY is high only when
  // the block is not the slave of the data phase, which happens after a reset that owed a response to nobody.
  assign offered   = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign accept    = rst_n && (!busy || error) && offered;
  assign format_ok = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;

  // A new request waits until the acknowledge of the last one has fallen. After a fabric reset
  // that acknowledge can belong to a transfer from before the reset.
  assign launch   = rst_n && state == START && core_ready && !ack_seen;
  assign complete = state == WAIT && core_ready && ack_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR2: begin
        if (accept)
          state_next = format_ok ? START : ERROR1;
        else
          state_next = IDLE;
      end
      ERROR1: begin
        if (accept)
          state_next = format_ok ? START : ERROR1;
        else
          state_next = ahb_hready ? IDLE : ERROR2;
      end
      START: begin
        if (!core_ready)
          state_next = ERROR1;
        else if (!ack_seen)
          state_next = WAIT;
      end
      WAIT: begin
        if (!core_ready)
          state_next = ERROR1;
        else if (ack_seen)
          state_next = bridge_error ? ERROR1 : IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  // FABRIC RESET
  // HREADYOUT is held low in reset, because the master is not reset with the bridge. A data phase left open by the
  // reset, or opened during it by the bus, gets ERROR after the release. That includes an OKAY cycle that the reset
  // hid, so the cycle after the core's answer is flagged. The flag leaves out the core's error bit, which would only
  // add a crossing, since ERROR1 is owed anyway. With the core in reset too the whole bus is taken as reset and
  // nothing is owed, which also gives the state a known value at power-up.
  logic answered;
  logic owed;

  assign owed = core_ready && (state != IDLE || answered || offered);

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      {busy, error, request} <= owed ? ERROR1 : IDLE;
      answered               <= 1'b0;
    end else begin
      {busy, error, request} <= state_next;
      answered               <= complete;
    end
  end

  assign ahb_hreadyout = !busy && rst_n;
  assign ahb_hresp     = error && rst_n;
  assign bridge_req    = request;

  // HELD REQUEST WORDS
  logic address_clk;
  logic wdata_clk;

  vmc_icg u_address_gate (
    .clk     (fab_clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bridge_addr  <= ahb_haddr[11:2];
    bridge_write <= ahb_hwrite;
  end

  vmc_icg u_wdata_gate (
    .clk     (fab_clk),
    .en      (launch && bridge_write),
    .test_en (test_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    bridge_wdata <= ahb_hwdata;

  // READ DATA
  logic rdata_clk;

  vmc_icg u_rdata_gate (
    .clk     (fab_clk),
    .en      (complete && !bridge_write),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    ahb_hrdata <= bridge_rdata;

endmodule

// Registers, view-state staging and version counts, served to the bus bridge on the core clock.
module vmc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // BRIDGE FROM THE FABRIC
  input  logic         bridge_req,
  input  logic [9:0]   bridge_addr,       // haddr[11:2]
  input  logic         bridge_write,
  input  logic [31:0]  bridge_wdata,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_error,

  // REGISTERS
  output logic [1:0]   cur_version,
  output logic [15:0]  cull_back,

  // VIEW-STATE WRITE PORT
  output logic         wr_req,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_ack,

  // VERSION COUNTS AND CREDIT ERRORS
  input  logic         ver_inc_valid,
  input  logic [1:0]   ver_inc_version,
  input  logic [4:0]   ver_inc_count,
  input  logic [3:0]   ver_dec_valid,     // reject, cull, raster transfer, clip transfer
  input  logic [7:0]   ver_dec_version,
  input  logic [15:0]  credit_err_set
);

  // REQUEST SYNCHRONIZER
  logic req_seen;

  vmc_sync u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_seen)
  );

  // STATE
  localparam logic [2:0] IDLE   = 3'b000;   // {acknowledge, phase}
  localparam logic [2:0] EXEC   = 3'b001;
  localparam logic [2:0] COMMIT = 3'b010;
  localparam logic [2:0] DONE   = 3'b100;

  logic [1:0] phase;
  logic [2:0] state;
  logic [2:0] state_next;
  logic       capture;
  logic       execute;
  logic       commit;
  logic       respond;
  logic       withdrawn;
  logic       withdrawn_next;
  logic       answer;

  assign state   = {bridge_ack, phase};
  assign capture = rst_n && state == IDLE && req_seen;
  assign execute = state == EXEC;
  assign respond = execute && !commit || state == COMMIT && wr_ack;

  // Only a fabric reset drops a request before its acknowledge. The transfer is then finished without an
  // acknowledge, so that a new request raised meanwhile cannot take the old answer.
  assign withdrawn_next = (execute || state == COMMIT) && (withdrawn || !req_seen);
  assign answer         = !withdrawn_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    state_next = req_seen ? EXEC : IDLE;
      EXEC:    state_next = commit ? COMMIT : answer ? DONE : IDLE;
      COMMIT:  state_next = !wr_ack ? COMMIT : answer ? DONE : IDLE;
      DONE:    state_next = req_seen ? DONE : IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {bridge_ack, phase} <= IDLE;
      withdrawn           <= 1'b0;
    end else begin
      {bridge_ack, phase} <= state_next;
      withdrawn           <= withdrawn_next;
    end
  end

  // CAPTURED REQUEST
  logic        capture_clk;
  logic [9:0]  addr;
  logic        write;
  logic [31:0] wdata;

  vmc_icg u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    addr  <= bridge_addr;
    write <= bridge_write;
    wdata <= bridge_wdata;
  end

  // DECODE
  logic       is_register;
  logic [1:0] version;
  logic [5:0] entry;
  logic [2:0] word;
  logic       mapped;
  logic       read_only;
  logic       register_write;
  logic       vstate_write;
  logic       version_busy;
  logic       entry_ready;
  logic       scissor_ok;
  logic       stage;
  logic       failed;
  logic [3:0] version_active;

  assign is_register = addr[9];
  assign version     = addr[8:7];
  assign entry       = addr[8:3];
  assign word        = addr[2:0];

  assign mapped         = !is_register || addr[8:3] == 6'd0;
  assign read_only      = word == 3'd2 || word[2];
  assign register_write = execute && write && is_register && mapped;
  assign vstate_write   = write && !is_register;
  assign version_busy   = version == cur_version || version_active[version];

  assign stage  = execute && vstate_write && !version_busy && word != 3'd7;
  assign commit = vstate_write && !version_busy && word == 3'd7 && entry_ready && scissor_ok;
  assign failed = !mapped || write && is_register && read_only
                 || vstate_write && (version_busy || word == 3'd7 && !(entry_ready && scissor_ok));

  // STAGING WORD
  logic [6:0]   staged_mask;
  logic [5:0]   staged_entry;
  logic [223:0] staging;
  logic [6:0]   word_bit;

  assign word_bit    = 7'(1) << word;
  assign entry_ready = staged_mask == 7'h7f && staged_entry == entry;

  // Scissor bounds must fit the record's 14-bit box: xmin and ymin from the staged word 6, xmax and ymax from word 7.
  assign scissor_ok = staging[207:206] == 2'd0 && staging[223:222] == 2'd0 && wdata[15:14] == 2'd0
                      && wdata[31:30] == 2'd0;

  for (genvar k = 0; k < 7; k++) begin : g_stage
    logic        stage_clk;
    logic [31:0] value;

    vmc_icg u_gate (
      .clk     (clk),
      .en      (stage && word == 3'(k)),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk)
      value <= wdata;

    assign staging[32*k +: 32] = value;
  end

  // A word of another entry restarts the staging with that entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_mask  <= '0;
      staged_entry <= '0;
    end else if (stage) begin
      if (staged_entry == entry) begin
        staged_mask <= staged_mask | word_bit;
      end else begin
        staged_mask  <= word_bit;
        staged_entry <= entry;
      end
    end else if (execute && commit) begin
      staged_mask <= '0;
    end
  end

  // COMMIT
  assign wr_req  = state == COMMIT;
  assign wr_addr = entry;
  assign wr_data = {wdata, staging};

  // CURRENT_VERSION AND CULL_BACK
  logic version_clk;
  logic cull_clk;

  vmc_icg u_version_gate (
    .clk     (clk),
    .en      (register_write && word == 3'd0 || !rst_n),
    .test_en (test_en),
    .gclk    (version_clk)
  );

  always_ff @(posedge version_clk) begin
    if (!rst_n)
      cur_version <= '0;
    else
      cur_version <= wdata[1:0];
  end

  vmc_icg u_cull_gate (
    .clk     (clk),
    .en      (register_write && word == 3'd1 || !rst_n),
    .test_en (test_en),
    .gclk    (cull_clk)
  );

  always_ff @(posedge cull_clk) begin
    if (!rst_n)
      cull_back <= '0;
    else
      cull_back <= wdata[15:0];
  end

  // CREDIT_ERROR
  // A set pulse in the cycle of a write-one-to-clear wins over the clear.
  logic [15:0] credit_error;
  logic [15:0] credit_clear;

  assign credit_clear = register_write && word == 3'd3 ? wdata[15:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_error <= '0;
    else
      credit_error <= credit_error & ~credit_clear | credit_err_set;
  end

  // VERSION COUNT PULSES
  // The pulses are registered once, and the counts move one cycle after them. The busy check of the next
  // bridge transfer comes many cycles later and never sees the old count.
  logic       inc_valid;
  logic [1:0] inc_version;
  logic [4:0] inc_count;
  logic [3:0] dec_valid;
  logic [7:0] dec_version;
  logic       pulse_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid <= 1'b0;
      dec_valid <= '0;
    end else begin
      inc_valid <= ver_inc_valid;
      dec_valid <= ver_dec_valid;
    end
  end

  vmc_icg u_pulse_gate (
    .clk     (clk),
    .en      (ver_inc_valid || (|ver_dec_valid)),
    .test_en (test_en),
    .gclk    (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    inc_version <= ver_inc_version;
    inc_count   <= ver_inc_count;
    dec_version <= ver_dec_version;
  end

  // VERSION COUNTS
  logic [51:0] version_count;

  for (genvar n = 0; n < 4; n++) begin : g_version
    logic        count_clk;
    logic        increment;
    logic [3:0]  decrement;
    logic [2:0]  leaving;
    logic [12:0] count;

    assign increment = inc_valid && inc_version == 2'(n);

    for (genvar i = 0; i < 4; i++) begin : g_leave
      assign decrement[i] = dec_valid[i] && dec_version[2*i +: 2] == 2'(n);
    end

    assign leaving = 3'(decrement[0]) + 3'(decrement[1]) + 3'(decrement[2]) + 3'(decrement[3]);

    vmc_icg u_gate (
      .clk     (clk),
      .en      (increment || (|decrement) || !rst_n),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n)
        count <= '0;
      else
        count <= count + (increment ? 13'(inc_count) : 13'd0) - 13'(leaving);
    end

    assign version_count[13*n +: 13] = count;
    assign version_active[n]         = count != 13'd0;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_register && mapped) begin
      case (word)
        3'd0:    read_data[1:0]  = cur_version;
        3'd1:    read_data[15:0] = cull_back;
        3'd2:    read_data[3:0]  = version_active;
        3'd3:    read_data[15:0] = credit_error;
        default: read_data[12:0] = version_count[13*word[1:0] +: 13];
      endcase
    end
  end

  // RESPONSE
  // Held with the acknowledge and read in the fabric domain once the acknowledge is seen there.
  logic response_clk;

  vmc_icg u_response_gate (
    .clk     (clk),
    .en      (respond),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    bridge_rdata <= read_data;
    bridge_error <= execute && failed;
  end

endmodule

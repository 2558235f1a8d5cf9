// Cases of design review row P4: the view-state entry last read is rewritten and then read again.
module vmc_trace_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vmc_model_pkg::*;
  import vmc_tb_stim_pkg::*;

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [415:0] in_prim = '0;
  logic         rast_valid;
  logic [3:0]   rast_view;
  logic [255:0] rast_record;
  logic [15:0]  rast_credit = '0;
  logic         clip_valid;
  logic         clip_ready = 1'b1;
  logic [3:0]   clip_view;
  logic [1:0]   clip_version;
  logic [15:0]  clip_handle;
  logic [383:0] clip_vertex;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // The block is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  bushtit_vmc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_prim       (in_prim),
    .rast_valid    (rast_valid),
    .rast_view     (rast_view),
    .rast_record   (rast_record),
    .rast_credit   (rast_credit),
    .clip_valid    (clip_valid),
    .clip_ready    (clip_ready),
    .clip_view     (clip_view),
    .clip_version  (clip_version),
    .clip_handle   (clip_handle),
    .clip_vertex   (clip_vertex),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // fab_clk rises 0.12 ns after a core edge and falls 0.13 ns before one, so a reset change placed a quarter of
  // a core cycle after an edge is clear of both clocks.
  initial forever #0.5 core_clk = ~core_clk;

  initial begin
    #1.62;
    forever begin
      fab_clk = 1'b1;
      #1.25;
      fab_clk = 1'b0;
      #1.25;
    end
  end

  // CHECKS
  int errors = 0;
  int records = 0;
  int rewritten_records = 0;
  string case_name;

  function automatic void fail(input string text);
    errors++;
    $display("FAIL %0t %s: %s", $realtime, case_name, text);
  endfunction

  // AHB-LITE MASTER
  // Outputs change 0.1 ns after a rising edge of fab_clk. HREADYOUT changes only on that edge, so it is read at
  // the falling edge before the one that samples it.
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    do @(negedge fab_clk); while (ahb_hreadyout !== 1'b1);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(negedge fab_clk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(posedge fab_clk);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bus_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %03h answered ERROR", data, address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bus_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h answered ERROR", address));
  endtask

  // VIEW STATE AND REGISTERS
  localparam logic [11:0] CURRENT_VERSION = 12'h800;
  localparam logic [11:0] STATUS          = 12'h808;

  logic [255:0] entry_state [64];
  logic [255:0] replaced_state [64];
  logic         entry_rewritten [64];
  logic [1:0]   current_version = 2'd0;

  task automatic write_entry(input logic [1:0] version, input logic [3:0] view, input logic [255:0] state);
    logic [5:0] entry;
    entry = {version, view};
    for (int word = 0; word < 8; word++)
      bus_write({1'b0, version, view, 3'(word), 2'b00}, state[32*word +: 32]);
    if (entry_state[entry] !== 'x) begin
      replaced_state[entry]  = entry_state[entry];
      entry_rewritten[entry] = 1'b1;
    end
    entry_state[entry] = state;
    $display("ENTRY %0t version %0d view %0d committed%s", $realtime, version, view,
             entry_rewritten[entry] === 1'b1 ? ", replacing the word written before" : "");
  endtask

  task automatic set_version(input logic [1:0] version);
    logic [31:0] data;
    bus_write(CURRENT_VERSION, 32'(version));
    bus_read(CURRENT_VERSION, data);
    if (data !== 32'(version)) fail($sformatf("CURRENT_VERSION reads %08h after writing %0d", data, version));
    current_version = version;
    $display("VERSION %0t CURRENT_VERSION %0d", $realtime, version);
  endtask

  task automatic wait_version_free(input logic [1:0] version);
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      bus_read(STATUS, data);
      if (!data[version]) return;
    end
    fail($sformatf("STATUS bit %0d still set", version));
  endtask

  // INTAKE AND EXPECTED RECORDS
  // Each copy is held with its record under the entry as it stands at intake, and, for a rewritten entry, with
  // the record that the replaced word would give.
  typedef struct {
    logic [255:0] record;
    logic [255:0] old_record;
    logic         rewritten;
  } expected_t;

  expected_t expected [16][$];
  int        sent = 0;

  function automatic logic [255:0] model_record(input logic [415:0] prim, input logic [255:0] state,
                                                input logic [3:0] view, input logic [1:0] version);
    logic [255:0] record;
    logic [383:0] clipped;
    logic [1:0]   outcome;
    outcome = model_copy(prim, state, view, version, 1'b0, 1'b0, record, clipped);
    if (outcome !== 2'd0) fail($sformatf("view %0d: the model does not draw this copy (outcome %0d)", view, outcome));
    return record;
  endfunction

  task automatic send(input logic [415:0] prim);
    for (int view = 0; view < 16; view++) begin
      expected_t copy;
      logic [5:0] entry;
      if (!prim[384 + view]) continue;
      entry          = {current_version, 4'(view)};
      copy.record    = model_record(prim, entry_state[entry], 4'(view), current_version);
      copy.rewritten = entry_rewritten[entry] === 1'b1;
      copy.old_record = copy.rewritten ? model_record(prim, replaced_state[entry], 4'(view), current_version) : 'x;
      if (copy.rewritten && copy.old_record === copy.record)
        fail($sformatf("view %0d: the replaced word gives the same record, so the copy shows nothing", view));
      expected[view].push_back(copy);
    end
    @(posedge core_clk);
    #0.1;
    in_valid = 1'b1;
    in_prim  = prim;
    do @(negedge core_clk); while (in_ready !== 1'b1);
    @(posedge core_clk);
    #0.1;
    in_valid = 1'b0;
    sent++;
  endtask

  function automatic logic [415:0] triangle_at(input int index, input logic [15:0] mask);
    real step;
    step = 0.03 * real'(index);
    return triangle(vertex(-0.5 + step, -0.4, 0.5, 1.0), vertex(0.6, -0.3 + step, 0.5, 1.0),
                    vertex(0.1 - step, 0.7, 0.5, 1.0), mask, 16'(16'h0100 + index));
  endfunction

  function automatic string fields(input logic [255:0] record);
    return $sformatf("X0 %0d, Y0 %0d, box x %0d to %0d, y %0d to %0d", $signed(record[23:0]), $signed(record[47:24]),
                     record[193:180], record[221:208], record[207:194], record[235:222]);
  endfunction

  // RASTERIZER
  // Every record's credit comes back on the next cycle. Ports are read at the falling edge, between the edges
  // that drive and sample them.
  logic [15:0] credit_due = '0;

  always @(negedge core_clk) begin
    if (rast_valid === 1'b1) begin
      expected_t copy;
      records++;
      credit_due[rast_view] = 1'b1;
      if (expected[rast_view].size() == 0) begin
        fail($sformatf("record of view %0d not expected: %064h", rast_view, rast_record));
      end else begin
        copy = expected[rast_view].pop_front();
        if (rast_record === copy.record) begin
          if (copy.rewritten) begin
            rewritten_records++;
            $display("REWRITE %0t %s: view %0d record from the rewritten entry (%s), the replaced word gives %s",
                     $realtime, case_name, rast_view, fields(rast_record), fields(copy.old_record));
          end
        end else if (copy.rewritten && rast_record === copy.old_record) begin
          fail($sformatf("view %0d record made from the replaced word (%s), the rewritten entry gives %s",
                         rast_view, fields(rast_record), fields(copy.record)));
        end else begin
          fail($sformatf("view %0d record %064h, %064h expected", rast_view, rast_record, copy.record));
        end
      end
    end
    if (clip_valid === 1'b1) fail($sformatf("clip transfer of view %0d not expected", clip_view));
  end

  always @(posedge core_clk) begin
    #0.1;
    rast_credit = credit_due;
    credit_due  = '0;
  end

  task automatic wait_quiet();
    int waited;
    waited = 0;
    for (int view = 0; view < 16; view++) begin
      while (expected[view].size() != 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (waited >= 5000) fail("records still missing after 5000 cycles");
    repeat (20) @(posedge core_clk);
  endtask

  // RESETS
  task automatic power_up();
    #40.25;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (30) @(posedge core_clk);
  endtask

  // The core alone is reset for 30 ns, longer than the 20 ns minimum. Its registers return to 0 and the macro
  // keeps its words.
  task automatic core_reset();
    logic [31:0] data;
    @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    current_version = 2'd0;
    bus_read(CURRENT_VERSION, data);
    if (data !== 32'd0) fail($sformatf("CURRENT_VERSION reads %08h after the core reset", data));
    $display("RESET %0t core alone", $realtime);
  endtask

  // STIMULUS
  logic [255:0] screen;
  logic [255:0] old_word;
  logic [255:0] new_word;

  // Copies to views 2 and 5, then one to view 5 alone, so that the last entry read is {1, 5}.
  task automatic traffic_ending_on_view_5();
    for (int index = 0; index < 8; index++) send(triangle_at(index, 16'h0024));
    wait_quiet();
    send(triangle_at(8, 16'h0020));
    wait_quiet();
  endtask

  task automatic copies_to_view_5();
    for (int index = 0; index < 6; index++) send(triangle_at(index, 16'h0020));
    wait_quiet();
  endtask

  // After a core reset CURRENT_VERSION is 0, so version 1 is free to be rewritten.
  task automatic case_reset_alone();
    write_entry(2'd1, 4'd5, old_word);
    write_entry(2'd1, 4'd2, screen);
    set_version(2'd1);
    traffic_ending_on_view_5();
    core_reset();
    write_entry(2'd1, 4'd5, new_word);
    set_version(2'd1);
    copies_to_view_5();
  endtask

  // Version 1 is left for version 2 with no copy in between, rewritten once its count is 0, and taken again.
  task automatic case_version_switch();
    write_entry(2'd1, 4'd5, old_word);
    write_entry(2'd1, 4'd2, screen);
    write_entry(2'd2, 4'd5, screen);
    write_entry(2'd2, 4'd2, screen);
    set_version(2'd1);
    traffic_ending_on_view_5();
    set_version(2'd2);
    wait_version_free(2'd1);
    write_entry(2'd1, 4'd5, new_word);
    set_version(2'd1);
    copies_to_view_5();
  endtask

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 12);
    screen   = screen_state(0.0, 0.0);
    old_word = view_state(0.0, 0.0, 960.0, 540.0, 960.0, 540.0, 16'd0, 16'd0, 16'd1919, 16'd1079);
    new_word = view_state(0.125, -0.0625, 480.0, 300.0, 700.0, 400.0, 16'd120, 16'd350, 16'd800, 16'd640);
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    $display("CASE %s", case_name);
    power_up();
    case (case_name)
      "reset_alone":    case_reset_alone();
      "version_switch": case_version_switch();
      default:          fail("no case of that name");
    endcase
    if (rewritten_records == 0) fail("no record of a rewritten entry seen");
    $display("SUMMARY case %s: %0d primitives, %0d records, %0d from rewritten entries, %0d errors", case_name, sent,
             records, rewritten_records, errors);
    if (errors == 0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog: still running after 200 us");
    $display("CASE FAIL");
    $finish;
  end

endmodule

// Zero products on offsets that lie on a rounding tie, seen at the ports of bushtit_vmc.
//
// A coordinate of +0 or -0 leaves n * s out of the viewport's sum, so the snap rounds the offset alone, ties to
// even. Each offset here lies half a step of 1/256 pixel above an odd or an even number of steps, so one unit more or
// less in the lowest bit of the viewport's frame moves the snapped value by a step and changes the record. Both signs
// of zero meet both parities, on both signs of scale and offset, at w of 1 and 2, in both facings. Every record is
// compared with the reference model, bit for bit.
module vmc_zero_product_tb;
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
  // core_clk takes its period from +period_ns (1.0 ns by default), rounded to 1 ps a half period. fab_clk runs at
  // 2.5 ns from 1.62 ns on.
  realtime core_half = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half = $rtoi(period_ns * 500.0 + 0.500001) / 1000.0;
    forever #(core_half) core_clk = ~core_clk;
  end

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

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, text);
  endfunction

  // AHB-LITE MASTER
  // Outputs change 0.1 ns after a rising edge of fab_clk. HREADYOUT changes only on that edge, so it is read at the
  // falling edge before the one that samples it.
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

  // VIEW STATE
  localparam logic [11:0] CURRENT_VERSION = 12'h800;
  localparam logic [1:0]  VERSION         = 2'd1;
  localparam int          VIEWS           = 4;

  logic [255:0] entry_state [VIEWS];

  // The eighth word commits the entry.
  task automatic write_entry(input logic [3:0] view, input logic [255:0] state);
    for (int word = 0; word < 8; word++)
      bus_write({1'b0, VERSION, view, 3'(word), 2'b00}, state[32*word +: 32]);
    entry_state[view] = state;
  endtask

  // The stimulus itself is checked: an offset that is not on a tie would let a fault of one unit pass.
  function automatic void check_tie(input logic [31:0] offset, input string what);
    real halves;
    halves = fp_real(offset) * 512.0;
    if (halves != real'($rtoi(halves)) || $rtoi(halves) % 2 == 0)
      fail($sformatf("stimulus: %s %08h is not half a step of 1/256 above a whole step", what, offset));
  endfunction

  // INTAKE AND EXPECTED RECORDS
  logic [255:0] expected [VIEWS][$];
  int           sent = 0;

  task automatic send(input logic [415:0] prim);
    logic [255:0] record;
    logic [383:0] clipped;
    logic [1:0]   outcome;
    for (int view = 0; view < VIEWS; view++) begin
      outcome = model_copy(prim, entry_state[view], 4'(view), VERSION, 1'b0, record, clipped);
      if (outcome !== 2'd0)
        fail($sformatf("stimulus: handle %04h view %0d has outcome %0d in the model, a record intended",
                       prim[415:400], view, outcome));
      else expected[view].push_back(record);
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

  // RASTERIZER
  // Every record's credit comes back on the next cycle. Ports are read at the falling edge, between the edges that
  // drive and sample them.
  logic [15:0] credit_due = '0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && rast_valid === 1'b1) begin
      logic [255:0] record;
      records++;
      credit_due[rast_view] = 1'b1;
      if (rast_view >= VIEWS || expected[rast_view].size() == 0) begin
        fail($sformatf("record of view %0d not expected: %064h", rast_view, rast_record));
      end else begin
        record = expected[rast_view].pop_front();
        if (rast_record !== record)
          fail($sformatf("record of handle %04h on view %0d\n    expected x0 %06h y0 %06h a0 %07h b0 %07h a1 %07h b1 %07h area %08h\n    observed x0 %06h y0 %06h a0 %07h b0 %07h a1 %07h b1 %07h area %08h",
                         record[251:236], rast_view, record[23:0], record[47:24], record[72:48], record[97:73],
                         record[122:98], record[147:123], record[179:148], rast_record[23:0], rast_record[47:24],
                         rast_record[72:48], rast_record[97:73], rast_record[122:98], rast_record[147:123],
                         rast_record[179:148]));
      end
    end
    if (core_rst_n === 1'b1 && clip_valid === 1'b1) fail($sformatf("clip transfer of view %0d not expected", clip_view));
  end

  always @(posedge core_clk) begin
    #0.1;
    rast_credit = credit_due;
    credit_due  = '0;
  end

  task automatic wait_quiet();
    int waited;
    waited = 0;
    for (int view = 0; view < VIEWS; view++) begin
      while (expected[view].size() != 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (waited >= 5000) fail("records still missing after 5000 cycles");
    repeat (20) @(posedge core_clk);
  endtask

  // STIMULUS
  // Views 0 and 1 put x on an odd and y on an even count of steps, and the reverse; view 1 has y down. View 2's
  // offsets are negative, and its triangles reach into the scissor box from left of it and below it. View 3 has both
  // scales negative.
  logic [255:0] states [VIEWS];

  initial begin
    states[0] = view_state(0.0, 0.0, 960.0, 540.0, 960.0 + 3.0 / 512.0, 540.0 + 1.0 / 512.0, 16'd0, 16'd0, 16'd1919,
                           16'd1079);
    states[1] = view_state(0.0, 0.0, 960.0, -540.0, 960.0 + 1.0 / 512.0, 540.0 + 3.0 / 512.0, 16'd0, 16'd0,
                           16'd1919, 16'd1079);
    states[2] = view_state(0.0, 0.0, 960.0, 540.0, -(2.0 + 3.0 / 512.0), -(2.0 + 1.0 / 512.0), 16'd0, 16'd0,
                           16'd1919, 16'd1079);
    states[3] = view_state(0.0, 0.0, -960.0, -540.0, 960.0 + 1.0 / 512.0, 540.0 + 3.0 / 512.0, 16'd0, 16'd0,
                           16'd1919, 16'd1079);
  end

  // RUN
  initial begin
    logic [31:0] data;
    $timeformat(-9, 3, " ns", 12);
    #40.25;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (30) @(posedge core_clk);

    for (int view = 0; view < VIEWS; view++) begin
      check_tie(states[view][159:128], $sformatf("view %0d x offset", view));
      check_tie(states[view][191:160], $sformatf("view %0d y offset", view));
      write_entry(4'(view), states[view]);
    end
    bus_write(CURRENT_VERSION, 32'(VERSION));
    bus_read(CURRENT_VERSION, data);
    if (data[1:0] !== VERSION) fail($sformatf("CURRENT_VERSION reads %08h after writing %0d", data, VERSION));

    for (int signs = 0; signs < 4; signs++) begin
      logic [31:0] zero_x;
      logic [31:0] zero_y;
      logic [31:0] other_x;
      logic [31:0] other_y;
      zero_x  = signs[0] ? FP_NEG_ZERO : FP_ZERO;
      zero_y  = signs[1] ? FP_NEG_ZERO : FP_ZERO;
      other_x = signs[0] ? FP_ZERO : FP_NEG_ZERO;
      other_y = signs[1] ? FP_ZERO : FP_NEG_ZERO;
      for (int w = 1; w <= 2; w++) begin
        logic [127:0] corner;
        logic [127:0] up;
        logic [127:0] right;
        corner = vertex_bits(zero_x, zero_y, fp32(0.5), fp32(real'(w)));
        up     = vertex_bits(other_x, fp32(0.25), fp32(0.5), fp32(real'(w)));
        right  = vertex_bits(fp32(0.25), other_y, fp32(0.5), fp32(real'(w)));
        send(triangle(corner, up, right, 16'h000F, 16'(16'h0400 + 4 * signs + 2 * w - 2)));
        send(triangle(corner, right, up, 16'h000F, 16'(16'h0400 + 4 * signs + 2 * w - 1)));
      end
    end
    wait_quiet();

    if (records != 4 * sent) fail($sformatf("%0d records of %0d primitives, %0d expected", records, sent, 4 * sent));
    $display("SUMMARY zero products on rounding ties: %0d primitives, %0d records, %0d errors", sent, records,
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog: still running after 100 us");
    $finish;
  end

endmodule

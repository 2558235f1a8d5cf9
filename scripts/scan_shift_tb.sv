// Shifts a random pattern through every scan chain of the netlist and compares what comes out.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  bushtit_vmc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (1'b1),
    .fab_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_prim       (416'd0),
    .rast_valid    (),
    .rast_view     (),
    .rast_record   (),
    .rast_credit   (16'd0),
    .clip_valid    (),
    .clip_ready    (1'b0),
    .clip_view     (),
    .clip_version  (),
    .clip_handle   (),
    .clip_vertex   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The two clocks run at different periods, so that a flop of the wrong domain in a chain loses or repeats a bit.
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime FAB_PERIOD  = 14.0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(3.1);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit on_fab [CHAINS];
  int pattern_bits = 256;
  int seed = 1;
  int errors = 0;
  int finished = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN ERROR chain %0d has no length", k);
        $finish;
      end
      on_fab[k] = $test$plusargs($sformatf("fab%0d", k));
    end
    void'($value$plusargs("pattern=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));
  end

  // SHIFT AND COMPARE
  // Input bits change after the falling edge and the output is sampled just before the next one.
  // Bit c comes out at sample c + length, inverted when the length is odd, since every SDFH flop drives QN.
  task automatic shift_chain(input int k);
    logic sent [];
    logic expected;
    int   bad = 0;
    int   total;
    int   state;
    total = length[k] + pattern_bits;
    sent = new[total];
    state = seed * 7919 + k * 104729 + 1;
    for (int c = 0; c < total; c++) begin
      state = state * 1103515245 + 12345;
      sent[c] = state[16];
    end
    for (int c = 0; c < total; c++) begin
      if (on_fab[k]) @(negedge fab_clk); else @(negedge core_clk);
      #(1.0);
      if (c >= length[k]) begin
        expected = sent[c - length[k]] ^ length[k][0];
        if (scan_out[k] !== expected) begin
          bad++;
          if (bad <= 4)
            $display("SCAN MISMATCH chain %0d bit %0d: out %b, expected %b", k, c - length[k], scan_out[k],
                     expected);
        end
      end
      scan_in[k] = sent[c];
    end
    $display("SCAN CHAIN %0d %s length %0d bits %0d mismatches %0d", k, on_fab[k] ? "fab_clk" : "core_clk",
             length[k], pattern_bits, bad);
    if (bad != 0) errors++;
    finished++;
  endtask

  initial begin
    #(0.5);
    for (int k = 0; k < CHAINS; k++) begin
      automatic int chain = k;
      fork
        shift_chain(chain);
      join_none
    end
    wait (finished == CHAINS);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d chains", errors);
    $finish;
  end

endmodule

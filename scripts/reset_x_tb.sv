// Resets the design from an unknown state and looks for unknown control outputs.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DESIGN PORTS
  // Control inputs are held at their idle levels. Data inputs stay unknown, as nothing qualifies them.
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         in_ready;
  logic         rast_valid;
  logic [3:0]   rast_view;
  logic [255:0] rast_record;
  logic         clip_valid;
  logic [3:0]   clip_view;
  logic [1:0]   clip_version;
  logic [15:0]  clip_handle;
  logic [383:0] clip_vertex;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [7:0]   scan_out;

  bushtit_vmc dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_prim       ({416{1'bx}}),
    .rast_valid    (rast_valid),
    .rast_view     (rast_view),
    .rast_record   (rast_record),
    .rast_credit   (16'd0),
    .clip_valid    (clip_valid),
    .clip_ready    (1'b1),
    .clip_view     (clip_view),
    .clip_version  (clip_version),
    .clip_handle   (clip_handle),
    .clip_vertex   (clip_vertex),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ({12{1'bx}}),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     ({3{1'bx}}),
    .ahb_hwdata    ({32{1'bx}}),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial forever #0.5 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // RESET
  int reset_cycles = 20;
  int run_cycles = 300;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    // Asserted ahead of the first clock edge: the design's assertions are disabled only by a known reset.
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge core_clk);
    fab_rst_n = 1'b1;
    #1.3;
    core_rst_n = 1'b1;
  end

  // OUTPUTS
  // Sampled at every falling core edge to the end of the run, from four fab_clk cycles after the reset is asserted:
  // each domain enters reset on the second or third rising edge of its clock.
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"in_ready", "rast_valid", "clip_valid", "ahb_hreadyout", "ahb_hresp", "scan_out[0]",
                             "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
                             "scan_out[6]", "scan_out[7]"};
  int        unknown [OUTPUTS];
  realtime   first [OUTPUTS];
  logic [OUTPUTS-1:0] values;

  assign values = {scan_out, ahb_hresp, ahb_hreadyout, clip_valid, rast_valid, in_ready};

  initial begin
    int samples;
    samples = 0;
    @(negedge core_rst_n);
    repeat (4) @(negedge fab_clk);
    repeat (reset_cycles + run_cycles) begin
      @(negedge core_clk);
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          if (unknown[i] == 0) first[i] = $realtime;
          unknown[i]++;
        end
      end
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("RESET X %s known in %0d samples", names[i], samples);
      else
        $display("RESET X %s unknown in %0d of %0d samples, first at %0.3f ns", names[i], unknown[i], samples,
                 first[i]);
    end
    $display("RESET X DONE");
    $finish;
  end

endmodule

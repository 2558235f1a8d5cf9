// Value-change dump of every port of bushtit_vmc, bound into each instance of the block.
module vmc_port_dump (
  input logic         core_clk,
  input logic         fab_clk,
  input logic         core_rst_n,
  input logic         fab_rst_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic [415:0] in_prim,
  input logic         rast_valid,
  input logic [3:0]   rast_view,
  input logic [255:0] rast_record,
  input logic [15:0]  rast_credit,
  input logic         clip_valid,
  input logic         clip_ready,
  input logic [3:0]   clip_view,
  input logic [1:0]   clip_version,
  input logic [15:0]  clip_handle,
  input logic [383:0] clip_vertex,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic [31:0]  ahb_hrdata,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  // Without +trace_vcd=FILE nothing is written.
  string file;

  initial begin
    if ($value$plusargs("trace_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, core_clk, fab_clk, core_rst_n, fab_rst_n, in_valid, in_ready, in_prim, rast_valid, rast_view,
                rast_record, rast_credit, clip_valid, clip_ready, clip_view, clip_version, clip_handle, clip_vertex,
                ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout,
                ahb_hresp, ahb_hrdata, scan_en, scan_in, scan_out);
    end
  end

  // The end of the run, against which the trace's last time is checked.
  final
    if (file != "") $display("TRACE END %0d ps", $time);

endmodule

bind bushtit_vmc vmc_port_dump u_port_dump (.*);

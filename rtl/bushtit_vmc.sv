// Viewport multicast and triangle setup unit, top level.
module bushtit_vmc
  import vmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  // INTAKE
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [415:0] in_prim,

  // RASTER
  output logic         rast_valid,
  output logic [3:0]   rast_view,
  output logic [255:0] rast_record,
  input  logic [15:0]  rast_credit,

  // CLIP
  output logic         clip_valid,
  input  logic         clip_ready,
  output logic [3:0]   clip_view,
  output logic [1:0]   clip_version,
  output logic [15:0]  clip_handle,
  output logic [383:0] clip_vertex,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // Each synchronizer output falls at any time in the cycle, so a second synchronizer puts the domain's reset on a
  // clock edge. Port gates, synchronous resets and clock-gate enables all take the retimed reset.
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic rst_n;
  logic fab_rst_retimed_n;

  vmc_rst_sync u_core_rst_sync (.clk(core_clk), .rst_in_n(core_rst_n), .rst_out_n(core_rst_sync_n));
  vmc_rst_sync u_fab_rst_sync  (.clk(fab_clk),  .rst_in_n(fab_rst_n),  .rst_out_n(fab_rst_sync_n));

  vmc_sync u_core_rst_retime (.clk(core_clk), .d(core_rst_sync_n), .q(rst_n));
  vmc_sync u_fab_rst_retime  (.clk(fab_clk),  .d(fab_rst_sync_n),  .q(fab_rst_retimed_n));

  // Chains are stitched after placement, so the outputs are tied off here.
  assign scan_out = '0;

  // INTAKE TO STORE AND FIFOS
  logic [1:0]       cur_version;
  logic             ver_inc_valid;
  logic [1:0]       ver_inc_version;
  logic [4:0]       ver_inc_count;
  logic [2:0]       wr_vertex_req;
  logic             wr_mask_req;
  logic [383:0]     wr_vertex;
  logic [31:0]      wr_mask_handle;
  logic [2:0]       wr_vertex_grant;
  logic             wr_mask_grant;
  logic [7:0]       alloc_index;
  logic             alloc_room;
  logic             alloc_commit;
  logic             push_valid;
  logic             push_settled;
  logic [VIEWS-1:0] push_mask;
  logic [9:0]       push_entry;
  logic [VIEWS-1:0] push_done;

  vmc_intake u_intake (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_prim         (in_prim),
    .cur_version     (cur_version),
    .ver_inc_valid   (ver_inc_valid),
    .ver_inc_version (ver_inc_version),
    .ver_inc_count   (ver_inc_count),
    .wr_vertex_req   (wr_vertex_req),
    .wr_mask_req     (wr_mask_req),
    .wr_vertex       (wr_vertex),
    .wr_mask_handle  (wr_mask_handle),
    .wr_vertex_grant (wr_vertex_grant),
    .wr_mask_grant   (wr_mask_grant),
    .alloc_index     (alloc_index),
    .alloc_room      (alloc_room),
    .alloc_commit    (alloc_commit),
    .push_valid      (push_valid),
    .push_settled    (push_settled),
    .push_mask       (push_mask),
    .push_entry      (push_entry),
    .push_done       (push_done)
  );

  // STORE
  logic [2:0]       rd_vertex_en;
  logic             rd_handle_en;
  logic [7:0]       rd_index;
  logic [383:0]     rd_vertex;
  logic [15:0]      rd_handle;
  logic             pop_valid;
  logic [3:0]       pop_view;
  logic             frame_busy;
  logic [7:0]       frame_index;

  vmc_store u_store (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .wr_vertex_req   (wr_vertex_req),
    .wr_mask_req     (wr_mask_req),
    .wr_vertex       (wr_vertex),
    .wr_mask_handle  (wr_mask_handle),
    .wr_vertex_grant (wr_vertex_grant),
    .wr_mask_grant   (wr_mask_grant),
    .alloc_index     (alloc_index),
    .alloc_room      (alloc_room),
    .alloc_commit    (alloc_commit),
    .rd_vertex_en    (rd_vertex_en),
    .rd_handle_en    (rd_handle_en),
    .rd_index        (rd_index),
    .rd_vertex       (rd_vertex),
    .rd_handle       (rd_handle),
    .pop_valid       (pop_valid),
    .pop_view        (pop_view),
    .frame_busy      (frame_busy),
    .frame_index     (frame_index)
  );

  // VIEW FIFOS
  logic [VIEWS-1:0]    head_valid;
  logic [10*VIEWS-1:0] head_entry;

  vmc_viewfifo u_viewfifo (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .push_valid   (push_valid),
    .push_settled (push_settled),
    .push_mask    (push_mask),
    .push_entry   (push_entry),
    .push_done    (push_done),
    .pop_valid    (pop_valid),
    .pop_view     (pop_view),
    .head_valid   (head_valid),
    .head_entry   (head_entry)
  );

  // SCHEDULER
  logic [VIEWS-1:0]                credit_return;
  logic                            ret_valid;
  logic [3:0]                      ret_view;
  logic                            cull_valid;
  logic [3:0]                      cull_view;
  logic [VIEWS-1:0]                credit_err_set;
  logic [$clog2(CLIP_DEPTH+1)-1:0] clip_occupancy;
  logic                            decided;
  logic                            vs_rd_en;
  logic [5:0]                      vs_rd_addr;
  logic [255:0]                    vs_rd_data;
  logic                            lane_valid;
  logic [1:0]                      lane_vertex;
  logic [127:0]                    lane_data;
  logic [255:0]                    lane_state;
  logic [TAG_W-1:0]                lane_tag;

  vmc_sched u_sched (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .pop_valid       (pop_valid),
    .pop_view        (pop_view),
    .credit_return   (credit_return),
    .ret_valid       (ret_valid),
    .ret_view        (ret_view),
    .cull_valid      (cull_valid),
    .cull_view       (cull_view),
    .credit_err_set  (credit_err_set),
    .clip_occupancy  (clip_occupancy),
    .decided         (decided),
    .vs_rd_en        (vs_rd_en),
    .vs_rd_addr      (vs_rd_addr),
    .vs_rd_data      (vs_rd_data),
    .rd_vertex_en    (rd_vertex_en),
    .rd_handle_en    (rd_handle_en),
    .rd_index        (rd_index),
    .rd_vertex       (rd_vertex),
    .rd_handle       (rd_handle),
    .frame_busy      (frame_busy),
    .frame_index     (frame_index),
    .lane_valid      (lane_valid),
    .lane_vertex     (lane_vertex),
    .lane_data       (lane_data),
    .lane_state      (lane_state),
    .lane_tag        (lane_tag)
  );

  // VERTEX LANE
  logic             code_valid;
  logic [1:0]       code_vertex;
  logic [5:0]       code_inside;
  logic [127:0]     code_data;
  logic [TAG_W-1:0] code_tag;
  logic             out_valid;
  logic [1:0]       out_vertex;
  logic [23:0]      out_x;
  logic [23:0]      out_y;
  logic [5:0]       out_inside;
  logic [TAG_W-1:0] out_tag;
  logic [63:0]      out_scissor;

  vmc_lane u_lane (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .in_valid    (lane_valid),
    .in_vertex   (lane_vertex),
    .in_data     (lane_data),
    .in_state    (lane_state),
    .in_tag      (lane_tag),
    .code_valid  (code_valid),
    .code_vertex (code_vertex),
    .code_inside (code_inside),
    .code_data   (code_data),
    .code_tag    (code_tag),
    .out_valid   (out_valid),
    .out_vertex  (out_vertex),
    .out_x       (out_x),
    .out_y       (out_y),
    .out_inside  (out_inside),
    .out_tag     (out_tag),
    .out_scissor (out_scissor)
  );

  // SETUP
  logic [VIEWS-1:0] cull_back;
  logic             rec_valid;
  logic [3:0]       rec_view;
  logic [255:0]     rec_data;
  logic [1:0]       cull_version;

  vmc_setup u_setup (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .out_valid    (out_valid),
    .out_vertex   (out_vertex),
    .out_x        (out_x),
    .out_y        (out_y),
    .out_inside   (out_inside),
    .out_tag      (out_tag),
    .out_scissor  (out_scissor),
    .cull_back    (cull_back),
    .rec_valid    (rec_valid),
    .rec_view     (rec_view),
    .rec_data     (rec_data),
    .cull_valid   (cull_valid),
    .cull_view    (cull_view),
    .cull_version (cull_version)
  );

  // CLIP PORT
  logic       rej_valid;
  logic [1:0] rej_version;
  logic       sent_valid;
  logic [1:0] sent_version;

  vmc_clip_out u_clip_out (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .code_valid   (code_valid),
    .code_vertex  (code_vertex),
    .code_inside  (code_inside),
    .code_data    (code_data),
    .code_tag     (code_tag),
    .clip_valid   (clip_valid),
    .clip_ready   (clip_ready),
    .clip_view    (clip_view),
    .clip_version (clip_version),
    .clip_handle  (clip_handle),
    .clip_vertex  (clip_vertex),
    .decided      (decided),
    .ret_valid    (ret_valid),
    .ret_view     (ret_view),
    .occupancy    (clip_occupancy),
    .rej_valid    (rej_valid),
    .rej_version  (rej_version),
    .sent_valid   (sent_valid),
    .sent_version (sent_version)
  );

  // RASTER PORT
  vmc_rast_out u_rast_out (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_view      (rec_view),
    .rec_data      (rec_data),
    .rast_valid    (rast_valid),
    .rast_view     (rast_view),
    .rast_record   (rast_record),
    .rast_credit   (rast_credit),
    .credit_return (credit_return)
  );

  // VIEW STATE
  logic         vs_wr_req;
  logic [5:0]   vs_wr_addr;
  logic [255:0] vs_wr_data;
  logic         vs_wr_ack;

  vmc_vstate u_vstate (
    .clk     (core_clk),
    .rd_en   (vs_rd_en),
    .rd_addr (vs_rd_addr),
    .rd_data (vs_rd_data),
    .wr_req  (vs_wr_req),
    .wr_addr (vs_wr_addr),
    .wr_data (vs_wr_data),
    .wr_ack  (vs_wr_ack)
  );

  // REGISTERS
  // A version count falls as each copy leaves: rejected, culled, sent to a rasterizer or taken by the clipper.
  logic [3:0]  ver_dec_valid;
  logic [7:0]  ver_dec_version;
  logic        bridge_req;
  logic [9:0]  bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  assign ver_dec_valid   = {sent_valid, rast_valid, cull_valid, rej_valid};
  assign ver_dec_version = {sent_version, rast_record[254:253], cull_version, rej_version};

  vmc_regs u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .bridge_req      (bridge_req),
    .bridge_addr     (bridge_addr),
    .bridge_write    (bridge_write),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .bridge_error    (bridge_error),
    .cur_version     (cur_version),
    .cull_back       (cull_back),
    .wr_req          (vs_wr_req),
    .wr_addr         (vs_wr_addr),
    .wr_data         (vs_wr_data),
    .wr_ack          (vs_wr_ack),
    .ver_inc_valid   (ver_inc_valid),
    .ver_inc_version (ver_inc_version),
    .ver_inc_count   (ver_inc_count),
    .ver_dec_valid   (ver_dec_valid),
    .ver_dec_version (ver_dec_version),
    .credit_err_set  (credit_err_set)
  );

  // AHB-LITE BRIDGE
  vmc_ahb u_ahb (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst_retimed_n),
    .core_rst_n    (core_rst_n),
    .test_en       (scan_en),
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
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

endmodule

// Raster port registers and credit capture at the east edge.
module vmc_rast_out
  import vmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // FROM SETUP
  input  logic             rec_valid,
  input  logic [3:0]       rec_view,
  input  logic [255:0]     rec_data,

  // RASTER PORT
  output logic             rast_valid,
  output logic [3:0]       rast_view,
  output logic [255:0]     rast_record,
  input  logic [VIEWS-1:0] rast_credit,

  // TO THE SCHEDULER
  output logic [VIEWS-1:0] credit_return
);

  // RECORD
  logic         record_clk;
  logic         valid_q;
  logic [3:0]   view_q;
  logic [255:0] record_q;

  vmc_icg u_record_gate (.clk(clk), .en(rec_valid), .test_en(test_en), .gclk(record_clk));

  always_ff @(posedge record_clk) begin
    view_q   <= rec_view;
    record_q <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) valid_q <= 1'b0;
    else        valid_q <= rec_valid;
  end

  assign rast_valid  = valid_q && rst_n;
  assign rast_view   = view_q;
  assign rast_record = record_q;

  // CREDITS
  // The capture flops are reset, so pulses that arrive during a core reset are dropped.
  logic [VIEWS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) credit_q <= '0;
    else        credit_q <= rast_credit;
  end

  assign credit_return = credit_q;

endmodule

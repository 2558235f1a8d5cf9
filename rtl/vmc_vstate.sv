// View-state macro, read by the scheduler and written from the registers in cycles with no read.
module vmc_vstate (
  input  logic         clk,

  // READ PORT
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,          // {version, view}
  output logic [255:0] rd_data,          // valid in the cycle after rd_en

  // WRITE PORT
  input  logic         wr_req,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_ack
);

  // ARBITRATION
  // The read never waits. A write is held by the registers until a cycle without a read, and
  // at most one read comes in every three cycles.
  assign wr_ack = wr_req && !rd_en;

  // MACRO
  vmc_sram_64x256 u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .wr_en   (wr_ack),
    .addr    (rd_en ? rd_addr : wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

endmodule

// Wrapper of the 64-word by 256-bit single-port SRAM macro.
module vmc_sram_64x256 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic         wr_en,            // never with rd_en
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data           // valid in the cycle after rd_en
);

  // The macro is enabled only in cycles with an access.
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (rd_en || wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule

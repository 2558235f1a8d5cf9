// FP32 field helpers shared by the vertex lane units.
package vmc_fp_pkg;

  localparam logic [31:0] QUIET_NAN    = 32'h7FC0_0000;
  localparam logic [30:0] INFINITY_MAG = 31'h7F80_0000;

  // Denormals read as zero, so a zero exponent field means zero
  function automatic logic is_zero(logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  function automatic logic is_inf(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic is_nan(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  // Significand with the hidden bit, zero for zeros and denormals
  function automatic logic [23:0] significand(logic [31:0] value);
    return (value[30:23] == 8'd0) ? 24'd0 : {1'b1, value[22:0]};
  endfunction

endpackage

# The first SRAM's clock pin taken off its net, which leaves one sink without a clock.
0,/ ( [^ ]*u_macro clk )/s/ ( [^ ]*u_macro clk )//

# CLOCKS
# A speed grade sets CORE_PERIOD_PS, in ps, in its sign-off mode or in the flow's environment.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Shift is off, so every scan flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they carry 10% in place of a slow and a fast view.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# INTAKE, CORE_CLK
set intake_in [get_ports -filter "direction == input" in_*]
set intake_out [get_ports -filter "direction == output" in_*]
set_input_delay {*}$core -max 450 $intake_in
set_input_delay {*}$core -min 0 $intake_in
set_output_delay {*}$core -max 450 $intake_out
set_output_delay {*}$core -min 0 $intake_out

# CLIP, CORE_CLK
set clip_in [get_ports -filter "direction == input" clip_*]
set clip_out [get_ports -filter "direction == output" clip_*]
set_input_delay {*}$core -max 500 $clip_in
set_input_delay {*}$core -min 0 $clip_in
set_output_delay {*}$core -max 500 $clip_out
set_output_delay {*}$core -min 0 $clip_out

# RASTER RECORDS AND CREDITS, CORE_CLK
set raster_in [get_ports -filter "direction == input" rast_*]
set raster_out [get_ports -filter "direction == output" rast_*]
set_input_delay {*}$core -max 650 $raster_in
set_input_delay {*}$core -min 0 $raster_in
set_output_delay {*}$core -max 650 $raster_out
set_output_delay {*}$core -min 0 $raster_out

# SCAN CHAINS 0 TO 6, CORE_CLK
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# AHB-LITE, FAB_CLK
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN CHAIN 7, FAB_CLK
# The last chain holds the fabric flops alone.
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# RESETS
set resets [get_ports {core_rst_n fab_rst_n}]
# Both resets assert asynchronously and are released by a synchronizer in their own domain.
set_max_delay 1000 -ignore_clock_latency -from $resets
# Assertion needs no hold time, and release is retimed by the synchronizer.
set_false_path -hold -from $resets

# CROSSINGS
# The core returns AHB read data and the acknowledge, both held steady behind the synchronized handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The fabric sends the held address, the write word and the request under the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks have no phase relation, so a hold check from core to fabric means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Likewise from fabric to core.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# COMMON
set design bushtit_vmc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

# Slow corner: SS, 0.63 V, 100 C. Sequential cells come in LVT only.
set lib_dir $platform_dir/lib/NLDM
set slow_libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    lappend slow_libs $lib_dir/$macro.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF*x4* ICG*}
# Delay cells. The *xp* pattern above bars them, and only hold repair lifts the bar.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Extra hold-repair options for the routing and ECO stages, given by the make include for the tool in use.
set hold_repair_options [expr {[info exists ::env(PNR_HOLD_OPTIONS)] ? $::env(PNR_HOLD_OPTIONS) : ""}]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# FLOORPLAN
set target_utilization 0.54    ;# standard cells and macros over the core
set core_aspect 1.5            ;# width over height
set core_margin 1.08
set x_step 0.108               ;# core width and margins snap to this, a common multiple of site and M1 pitch

# MACROS
# Data-flow order, west to east. Each entry is a master and a name pattern, and instances
# that match one entry are ordered by name.
set macro_order {
    {fakeram_256x128 *vertex*}
    {fakeram7_256x32 *u_store*}
    {fakeram7_256x32 *}
    {fakeram7_64x256 *}
}
set macro_orient MY            ;# FN: the pins, all on the west edge of the master, face east
set macro_halo 1.08            ;# rows are cut this far around each macro
set macro_y_step 0.048         ;# M4 pitch, so mirrored pins land on tracks

# A channel east of each macro takes its pin escapes and its hold buffers.
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L
set channel_fill 0.5
set channel_min_width {fakeram_256x128 7.56 fakeram7_256x32 5.4 fakeram7_64x256 7.56}

# PINS
set pin_sides {
    left   {in_*}
    right  {rast_*}
    bottom {clip_*}
    top    {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_*}
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_keepout 2.0
set signal_max_layer M7
set route_min_layer M2
set clock_min_layer M4

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_reach 30.0             ;# sign-off distance from any cell to a tap along its wells
set tap_distance 25.0

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set macro_strap_pitch 4.32
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.8
# Via arrays above M5 need a wider cut pitch than pdngen picks, or V6 spacing and the M8 to M9 cuts fail the deck.
set upper_cut_pitch 0.114
# The platform gives M8 and M9 no resistance, which stops the drop analysis: these are the extraction rules' values.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# SCAN
set scan_chains 8
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                   DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_separate_clock fab_clk   ;# this domain gets the last chain to itself
set scan_excluded {*rst_sync*}
set scan_not_last {*.stage1*}     ;# synchronizer first stages never drive a scan output
set scan_strip 5.4                ;# height of the strips that a chain snakes through
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24

# PLACEMENT
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bushtit_vmc_func.sdc"}]
set place_density 0.62
set channel_blockage 1         ;# soft blockages keep the global placer out of the macro channels
set supply_activity 0.1        ;# toggles per cycle on every net, for the drop estimate

# CORNERS
# Fast corner: FF, 0.77 V, 0 C. The SRAMs have one view, read into both corners under the SDC's 10% derate.
set corners {slow fast}
set fast_libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]
foreach vt {LVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    lappend fast_libs $lib_dir/$macro.lib
}

# CLOCK TREE
set port_buffer_cell BUFx4_ASAP7_75t_L
# The platform's clock wire estimate is 51 ohm/um, far over the 19 of M5 that the trunks take.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_options {}       ;# further options of the tree builder, for a release that needs them
set scan_enable_free 1          ;# times shift paths in the functional SDC, so that hold repair covers them
set setup_margin 10             ;# ps, at clock tree and global route
set hold_margin 5

# SRAM CLOCKS
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_lead 20          ;# ps ahead of the registers' mean arrival
set sram_clock_candidates 6     ;# tree nets tried for each macro
set sram_clock_reserve 30       ;# ps that the first buffer takes, at least
set sram_clock_delay 0.8        ;# ps per um along a chain, at the slow corner
set sram_clock_span 40          ;# um of wire that one buffer of the chain drives, at most

# ROUTING
set route_start 4_cts           ;# the stage that routing starts from
set global_route_adjustment 0.25
set route_setup_limit -20       ;# ps at global route below which detailed routing is not started
# Each flavor has its own filler, since implants must not change under a cell.
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# ECO
set eco_setup_margin 5
# The routed wires of the ECO's own repairs read up to 2 ps worse at sign-off than in the flow, so the hold margin
# here is kept above that.
set eco_hold_margin 6

# FINAL
set final_start 6_eco           ;# the last stage that changes the layout
set mode_sdc [dict create func constraints/bushtit_vmc_func.sdc shift constraints/bushtit_vmc_shift.sdc]

# RELEASE 1.4
# Release 1.3.1's function laid out again on release 1.3's floorplan and spare rules, with less power.
source flow/r13_settings.tcl

# RVT VIEWS
# Logic and flops may be swapped to RVT where slack allows. The views are added here alone, so that releases 1.0 to
# 1.3.1 read exactly the libraries that they were built with.
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner {SS FF} list_name {slow_libs fast_libs} {
    set rvt_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_RVT_${corner}_nldm_211120.lib.gz]
    lappend $list_name {*}$rvt_libs
}

# FILL
# Every flavour has its own filler, so that the implants under a gap match a neighbour of either kind.
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_R
}

# CLOCK TREE
# Release 1.3.1's tree drove its leaves with BUFx12f; its buffers drew 1.49 mW of internal power at full load. Smaller
# leaf drivers, with more of them, keep the slew at the registers under 50 ps.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# STAGES
# Power recovery runs after the tree, ahead of routing, and again after the ECO on the routed layout.
set route_start 4_1_power
set final_start 6_1_power

# POWER RECOVERY
# Setup slack kept at the slow corner on estimated wires; global routing and extraction have cost up to about 25 ps
# against placement in this floorplan.
set power_setup_margin 30
set power_thresholds {300 200 150 110 80 60 45 35 30}
set power_recovery {vt size}   ;# recoveries after the tree, in this order
# On the routed layout, with extracted wires, the ECO's own setup margin and a little more.
set eco_power_setup_margin 12
set eco_power_thresholds {150 100 70 50 35 25 18 12}

source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
if {$scan_enable_free} {
    unset_case_analysis [get_ports $scan_enable_port]
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# TIMING ON EXTRACTED WIRES
foreach corner $corners {
    read_spef -corner $corner $results_dir/5_route.spef
}
stage_report $results_dir/6_eco_before.rpt "routed, before the ECO, extracted parasitics"

# INCREMENTAL REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

# FILL AND ROUTE AGAIN
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1

# ANTENNAS
# The kit states no antenna rules and has no diode, so any finding stops the run.
set antenna_violations [check_antennas -report_file $results_dir/6_eco_antenna.rpt]
if {$antenna_violations} {
    error "check_antennas: $antenna_violations violations"
}

# CHECKS
check_placement -verbose
drt::check_drc -output_file $results_dir/6_eco_check_drc.rpt

# The router's own wiring check, where the tool's make include names a script of its checks.
if {[info exists ::env(PNR_ROUTE_CHECKS)]} {
    source $::env(PNR_ROUTE_CHECKS)
}

write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/6_eco.spef
}
stage_report $results_dir/6_eco.rpt "after the ECO, extracted parasitics"

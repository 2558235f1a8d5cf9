source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/4_cts.odb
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
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_global_routing_layer_adjustment $route_min_layer-$signal_max_layer $global_route_adjustment
global_route -congestion_report_file $results_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $results_dir/5_1_grt_first.rpt "first global route, before repair"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
stage_report $results_dir/5_1_grt.rpt "global route after repair"
write_db $results_dir/5_1_grt.odb

# Detailed routing is only worth its time on a layout that nearly meets timing.
set worst [expr {[[lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack] * 1e12}]
if {$worst < $route_setup_limit} {
    error [format "worst setup slack %.1f ps at global route, under the limit of %.1f ps" $worst $route_setup_limit]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1

# ANTENNAS
# The kit states no antenna rules and has no diode, so any finding stops the run.
set antenna_violations [check_antennas -report_file $results_dir/5_route_antenna.rpt]
if {$antenna_violations} {
    error "check_antennas: $antenna_violations violations"
}

# CHECKS
check_placement -verbose
drt::check_drc -output_file $results_dir/5_route_check_drc.rpt

# The router's own wiring check, where the tool's make include names a script of its checks.
if {[info exists ::env(PNR_ROUTE_CHECKS)]} {
    source $::env(PNR_ROUTE_CHECKS)
}

write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# EXTRACTION
# Extraction drops the router's patches, so it follows the database. The kit has one set of rules, and both
# corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/5_route.spef
}
stage_report $results_dir/5_route.rpt "detailed route, extracted parasitics"

source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/$route_start.odb
source flow/routed_setup.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_global_routing_layer_adjustment $route_min_layer-$signal_max_layer $global_route_adjustment
global_route -congestion_report_file $results_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $results_dir/5_1_grt_first.rpt "first global route, before repair"

# REPAIR ON GLOBAL ROUTES
set repair_setup_margin $setup_margin
set repair_hold_margin $hold_margin
source flow/repair_on_routes.tcl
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

set stage 5_route
set stage_title "detailed route, extracted parasitics"
source flow/routed_finish.tcl

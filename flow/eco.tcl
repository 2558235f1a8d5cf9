source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/5_route.odb
source flow/routed_setup.tcl
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# TIMING ON EXTRACTED WIRES
foreach corner $corners {
    read_spef -corner $corner $results_dir/5_route.spef
}
stage_report $results_dir/6_eco_before.rpt "routed, before the ECO, extracted parasitics"

# INCREMENTAL REPAIR
remove_fillers
set repair_setup_margin $eco_setup_margin
set repair_hold_margin $eco_hold_margin
source flow/repair_on_routes.tcl

# FILL AND ROUTE AGAIN
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1

set stage 6_eco
set stage_title "after the ECO, extracted parasitics"
source flow/routed_finish.tcl

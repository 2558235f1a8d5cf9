source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl
source flow/recovery.tcl

read_db $results_dir/6_eco.odb
source flow/routed_setup.tcl
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
foreach corner $corners {
    read_spef -corner $corner $results_dir/6_eco.spef
}
stage_report $results_dir/6_1_power_before.rpt "after the ECO, before threshold recovery, extracted parasitics"

# THRESHOLD VOLTAGE ON THE ROUTED LAYOUT
# An RVT cell has the LVT cell's footprint and pins, so no wire changes and the parasitics stay valid.
recover vt $eco_power_setup_margin $eco_power_thresholds

set stage 6_1_power
set stage_title "after threshold recovery on the routed layout, extracted parasitics"
source flow/routed_finish.tcl

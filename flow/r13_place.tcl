source flow/settings.tcl
source flow/read_libraries.tcl

read_db $results_dir/2_floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# FIRST PLACEMENT
global_placement -density $place_density

# CHAINS BY LOCATION
# The pins stay where release 1.0 has them.
source flow/scan_stitch.tcl

# SPARE CELLS
# After the stitch, so that no chain holds them, and placed FIRM ahead of timing-driven placement.
source flow/spares.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/report.tcl

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

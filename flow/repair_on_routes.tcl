global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

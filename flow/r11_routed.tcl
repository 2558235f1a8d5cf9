source flow/settings.tcl
source flow/r11_settings.tcl
source flow/read_libraries.tcl

# The spliced DEF is the routed ECO: release 1.0's wiring, and the router's on the nets it was given.
read_def $results_dir/7_4_route.def
write_db $results_dir/7_4_route.odb

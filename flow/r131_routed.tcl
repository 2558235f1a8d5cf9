source flow/settings.tcl
source flow/read_libraries.tcl

# The spliced DEF is the routed change: release 1.3's wiring, and the router's on the nets it was given.
read_def $results_dir/8_2_route.def
write_db $results_dir/8_2_route.odb

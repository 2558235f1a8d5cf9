source flow/settings.tcl
source flow/read_corners.tcl

read_db $results_dir/$final_start.odb

# Written ahead of extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef

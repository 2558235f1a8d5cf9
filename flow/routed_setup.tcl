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

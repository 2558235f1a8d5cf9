source flow/settings.tcl
source flow/read_corners.tcl

set mode $::env(MODE)
set sdc [dict get $mode_sdc $mode]
set out_file $::env(PATHS_FILE)

read_db $results_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $results_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# WORST PATHS BY CLASS
set fields {slew cap fanout}
set reports [list \
    "setup at SS" [list report_checks -path_delay max -scenes slow -group_path_count 5 -fields $fields] \
    "hold at FF" [list report_checks -path_delay min -scenes fast -group_path_count 5 -fields $fields]]
if {$mode eq "func"} {
    set raster_out [get_ports -filter "direction == output" rast_*]
    set credit_in [get_ports rast_credit*]
    lappend reports \
        "raster outputs, setup at SS" [list report_checks -path_delay max -scenes slow -to $raster_out -fields $fields] \
        "raster outputs, hold at FF" [list report_checks -path_delay min -scenes fast -to $raster_out -fields $fields] \
        "credit inputs, setup at SS" [list report_checks -path_delay max -scenes slow -from $credit_in -fields $fields] \
        "credit inputs, hold at FF" [list report_checks -path_delay min -scenes fast -from $credit_in -fields $fields]
}

set out [open $out_file w]
foreach {title command} $reports {
    with_output_to_variable text {{*}$command}
    puts $out "=== $title\n$text"
}
close $out

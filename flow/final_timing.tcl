source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

set mode $::env(MODE)
set sdc [dict get $mode_sdc $mode]

read_db $results_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $results_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

stage_report $results_dir/final_$mode.rpt "mode $mode, [file tail $sdc], extracted parasitics"
foreach corner $corners {
    with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
    set out [open $results_dir/final_$mode.rpt a]
    puts $out "skew at the $corner corner\n$text"
    close $out
}

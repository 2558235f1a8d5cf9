# Slack, TNS and failing ends by corner, cell counts, clocks and worst paths, into a stage's report.
proc stage_report {file title} {
    global corners
    set out [open $file w]
    puts $out $title
    foreach corner $corners {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
            set worst [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
            set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [$path slack] * 1e12}]
            }
            puts $out [format "%-5s %-5s worst %8s ps  tns %10.1f ps  failing endpoints %d" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $failing]]
        }
    }
    set cells 0
    set physical 0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            incr physical
        } else {
            incr cells
        }
    }
    puts $out "cells $cells, macros $macros, taps, fill and decap $physical"
    close $out
    foreach command [list \
        {report_design_area} \
        {report_clock_latency -digits 1} \
        {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
        {report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout}} \
        {report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout}}] {
        with_output_to_variable text $command
        set out [open $file a]
        puts $out $text
        close $out
    }
}

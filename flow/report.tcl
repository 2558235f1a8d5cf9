set report_file $results_dir/3_place.rpt
close [open $report_file w]

proc report {args} {
    global report_file
    with_output_to_variable text $args
    puts -nonewline $text
    set out [open $report_file a]
    puts -nonewline $out $text
    close $out
}

proc note {text} {
    global report_file
    puts $text
    set out [open $report_file a]
    puts $out $text
    close $out
}

note "[file tail $func_sdc] at the slow corner, ideal clocks, wires estimated from placement"
report report_worst_slack -max -digits 1
report report_tns -digits 1
report report_worst_slack -min -digits 1
report report_design_area
report report_check_types -max_slew -max_capacitance -max_fanout -violators
report report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}

# SUPPLY
# A first look at the grid, fed over every M9 pin. Activity propagated from the inputs piles up in the
# multiplier trees and gives hot spots far beyond any workload, so every net gets the same activity here.
set_power_activity -global -activity $supply_activity
report report_power
foreach net [list $power_net $ground_net] {
    report check_power_grid -net $net
    report analyze_power_grid -net $net
}

# SCAN ENABLE TREE
# Repeaters are the cells with one input and one output, between the port and the scan flops and clock gates.
set block [ord::get_db_block]
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set repeaters 0
set depth 0
set widest 0
set ends 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                incr repeaters
                lappend next [[lindex $outputs 0] getNet]
            } else {
                incr ends
            }
        }
    }
    set nets $next
    incr depth
}
note "scan enable: $ends pins behind $repeaters repeaters in [expr {$depth - 1}] levels, largest fanout $widest"

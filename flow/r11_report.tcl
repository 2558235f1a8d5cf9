source flow/settings.tcl
source flow/r11_settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

# Release 1.0 (before) or release 1.1 (after), each with its own extracted parasitics.
set side $::env(REPORT_SIDE)
set source_dir [dict get [dict create before $release_dir after $results_dir] $side]
read_db $source_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $source_dir/final.spef
}
source flow/routed_setup.tcl
set block [ord::get_db_block]

set report $results_dir/timing_$side.rpt
stage_report $report "$side the ECO ($source_dir), func with scan_en free, extracted parasitics"

# CREDIT INPUTS
# The thinnest hold paths of release 1.0. The ECO must leave them as they were.
set credit_in [get_ports rast_credit*]
with_output_to_variable text {
    report_checks -path_delay min -scenes fast -from $credit_in -group_path_count 1000 -endpoint_path_count 1 \
        -format end
}
set out [open $report a]
puts $out "=== credit inputs, hold at FF\n$text"
close $out

# ECO ENDPOINTS
# Hold at FF and setup at SS on the endpoints that the hold step judged; a new register is absent before.
set out [open $results_dir/endpoints_$side.txt w]
set in [open $results_dir/eco_endpoints.txt]
while {[gets $in name] >= 0} {
    set inst_name [string range $name 0 [string last / $name]-1]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts $out [format "%-70s %9s %9s" $name - -]
        continue
    }
    set pin [sta::db_to_sta_pin [$inst findITerm [string range $name [string last / $name]+1 end]]]
    set slacks {}
    foreach {side_name scene} {min fast max slow} {
        set paths [find_timing_paths -path_delay $side_name -scenes $scene -to $pin -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
    }
    puts $out [format "%-70s %9s %9s" $name {*}$slacks]
}
close $in
close $out

source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

# Release 1.3 (before) or release 1.3.1 (after), each with the layout tool's own extracted parasitics. The clock net
# and endpoints are those of release 1.3.1, looked up by name on both sides.
set side $::env(REPORT_SIDE)
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/r13/flow"}]
set source_dir [dict get [dict create before $release_dir after $results_dir] $side]
read_db $source_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $source_dir/final.spef
}
source flow/routed_setup.tcl
set block [ord::get_db_block]

# Hold at FF and setup at SS at a pin, or "none" where no path ends there.
proc slacks {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        return {- -}
    }
    set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
    set result {}
    foreach {path_delay scene} {min fast max slow} {
        set paths [find_timing_paths -path_delay $path_delay -scenes $scene -to $sta_pin -group_path_count 1]
        lappend result [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
    }
    return $result
}

set out [open $results_dir/timing_$side.txt w]
puts $out [format "%-8s %-60s %9s %9s" group endpoint "FF hold" "SS setup"]

# SINKS OF THE CHANGED CLOCK NET
# Every register that CURRENT_VERSION's gate clocks after the change, KEEP_ZERO's spare flop included.
set keep_zero [lindex [split [lindex [split [exec grep -m1 SDFHx1 $results_dir/eco_spares.txt]] 0]] 0]
set clock_net [[[[ord::get_db_block] findInst u_regs.cur_version\[0\]\$_SDFF_PP0_] findITerm CLK] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [[$iterm getInst] getName]
    }
}
if {$keep_zero ni $sinks} {
    lappend sinks $keep_zero
}
foreach name [lsort $sinks] {
    foreach pin {D SI} {
        puts $out [format "%-8s %-60s %9s %9s" clock $name/$pin {*}[slacks $name $pin]]
    }
}

# CHANGED ENDPOINTS
set endpoints {u_regs.bridge_rdata\[8\]\$_DFF_P_/D u_setup.rec_valid_q\$_SDFF_PP0_/D u_setup.cull_valid_q\$_SDFF_PP0_/D
               u_setup.u_record_gate.u_cell/ENA}
for {set bit 23} {$bit <= 31} {incr bit} {
    lappend endpoints u_setup.area_r\[$bit\]\$_DFF_P_/D
}
foreach endpoint $endpoints {
    set endpoint [subst -nocommands -novariables $endpoint]
    set split [string last / $endpoint]
    set name [string range $endpoint 0 $split-1]
    puts $out [format "%-8s %-60s %9s %9s" change $endpoint {*}[slacks $name [string range $endpoint $split+1 end]]]
}

# PORT REGISTERS
# The worst hold at FF from each group of input ports and to each group of output ports.
foreach group {in_* clip_* rast_* ahb_*} {
    foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
        set matched [lsearch -all -inline -glob [lmap port $ports {get_full_name $port}] $group]
        if {![llength $matched]} {
            continue
        }
        set paths [find_timing_paths -path_delay min -scenes fast -$direction [get_ports $matched] \
            -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
        puts $out [format "%-8s %-60s %9s %9s" ports "$direction $group" $slack -]
    }
}
close $out

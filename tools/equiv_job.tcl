# ARGUMENTS
set top bushtit_vmc
set stages ""
set placed 0
set registers ""
set spares 0
set rvt 0
set rtl {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -netlist { set netlist [lindex $argv [incr i]] }
        -work    { set work [lindex $argv [incr i]] }
        -stages  { set stages [lindex $argv [incr i]] }
        -top     { set top [lindex $argv [incr i]] }
        -placed  { set placed 1 }
        -registers { set registers [lindex $argv [incr i]] }
        -spares  { set spares 1 }
        -rvt     { set rvt 1 }
        default  { lappend rtl $word }
    }
}
if {![info exists netlist] || ![info exists work]} {
    puts stderr "equiv_job.tcl: -netlist and -work are required"
    exit 2
}
if {![llength $rtl]} {
    set packages [lsearch -all -inline -not [lsort [glob rtl/*_pkg.sv]] rtl/vmc_pkg.sv]
    set rtl [concat rtl/vmc_pkg.sv $packages [lsearch -all -inline -not [lsort [glob rtl/*.sv]] *_pkg.sv]]
}

# eqcheck refuses a path through a symbolic link (build is one) and inputs in its own folder.
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in
file mkdir $work/in

source [file join [file dirname [info script]] libs.tcl]

# RVT CELLS
# A netlist with RVT cells (release 1.4) needs their Liberty at SS as well, ahead of the SRAM views, which come last.
if {$rvt} {
    set macros [lsearch -all -inline -glob $liberty_files */fakeram*]
    set liberty_files [lsearch -all -inline -not -glob $liberty_files */fakeram*]
    lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    lappend liberty_files {*}$macros
}

# REFERENCE
set ref_command [list gatesyn ref --top $top --threads 4 -o $work/in/ref.v --findings $work/in/findings.txt]
foreach lib $liberty_files {
    lappend ref_command --lib $lib
}
if {$placed} {
    lappend ref_command --remove-port scan_out
}
exec {*}$ref_command {*}$rtl >@ stdout 2>@ stderr

# NETLIST
# After stitching, scan_out is driven by the chains, which the RTL does not have. The copy turns the port into
# an internal wire, so that only functional outputs are compared.
set source [open $netlist]
set text [read $source]
close $source
if {$placed} {
    set end [string first ";" $text]
    set header [string range $text 0 $end]
    regsub {,\s*\mscan_out\s*\)} $header {)} header
    regsub {\s*\mscan_out\s*,} $header {} header
    set text $header[string range $text $end+1 end]
    regsub {\moutput(\s*\[7:0\])?\s*scan_out\s*;} $text {wire\1 scan_out;} text
}

# CONNECTED SPARES
# A spare flop that a metal change connects keeps its spare name, where the synthesized netlist has the RTL's
# register name. Each instance listed in the file is renamed in the copy, so that the checker pairs the two by name.
if {$registers ne ""} {
    set in [open $registers]
    set lines [split [read $in] "\n"]
    close $in
    foreach line $lines {
        if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> instance register]} {
            continue
        }
        set old " $instance ("
        set at [string first $old $text]
        if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
            puts stderr "equiv_job.tcl: instance $instance is not in $netlist exactly once"
            exit 2
        }
        set text [string replace $text $at [expr {$at + [string length $old] - 1}] " \\$register  ("]
        puts "netlist copy: $instance renamed to $register"
    }
}

# UNCONNECTED SPARES
# A spare cell whose every pin is on its cluster's tie nets drives nothing, so it is dropped from the copy. The tie
# cells stay, since connected spares may still take a constant from them.
if {$spares} {
    set kept {}
    set start 0
    set dropped 0
    set pattern {\n\s*(\S+)\s+(spare_\w+)\s+\(([^;]*)\);}
    while {[regexp -indices -start $start $pattern $text whole master_at name_at pins_at]} {
        set master [string range $text {*}$master_at]
        set nets {}
        foreach {- net} [regexp -all -inline {\.\w+\(\s*([^)]*?)\s*\)} [string range $text {*}$pins_at]] {
            lappend nets $net
        }
        set tied [expr {[llength $nets] > 0}]
        foreach net $nets {
            if {![regexp {^spare_\d+_(lo|hi)$} $net]} {
                set tied 0
            }
        }
        if {$tied && ![string match TIE* $master]} {
            append kept [string range $text $start [lindex $whole 0]]
            incr dropped
        } else {
            append kept [string range $text $start [lindex $whole 1]]
        }
        set start [expr {[lindex $whole 1] + 1}]
    }
    set text $kept[string range $text $start end]
    puts "netlist copy: $dropped spare cells with every pin on a tie net dropped"
}

set copy [open $work/in/$top.v w]
puts -nonewline $copy $text
close $copy

if {$stages ne ""} {
    file copy $stages $work/in/stages
}

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $liberty_files {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'fab_clk'\]"
# Both resets are held for 8 cycles, the shortest reset the block is specified for. Without them the
# netlist may start in states that the RTL cannot reach.
puts $job "reset: {core_rst_n: 0, fab_rst_n: 0}"
puts $job "reset_cycles: 8"
# The guard against glitches and crossings does not take two clocks. Crossings are left to the sign-off check.
puts $job "control_rule: off"
if {$placed} {
    puts $job "constants: {scan_en: 0}"
    set physical {}
    foreach vt {L SL} {
        foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10} {
            lappend physical ${cell}_ASAP7_75t_$vt
        }
    }
    puts $job "ignored_cells: \['[join $physical {', '}]'\]"
}
if {$stages ne ""} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

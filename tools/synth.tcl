# ARGUMENTS
set top [expr {[llength $argv] > 0 ? [lindex $argv 0] : "bushtit_vmc"}]
set out_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/syn"}]
set sdc [expr {[llength $argv] > 2 ? [lindex $argv 2] : "constraints/bushtit_vmc_func.sdc"}]
set rtl [lrange $argv 3 end]
if {![llength $rtl]} {
    set packages [lsearch -all -inline -not [lsort [glob rtl/*_pkg.sv]] rtl/vmc_pkg.sv]
    set rtl [concat rtl/vmc_pkg.sv $packages [lsearch -all -inline -not [lsort [glob rtl/*.sv]] *_pkg.sv]]
}
file mkdir $out_dir
file delete -force $out_dir/$top.v

set_thread_count 4

# LIBRARIES
source [file join [file dirname [info script]] libs.tcl]
foreach lib $liberty_files {
    read_liberty $lib
}

# CELLS
# Flops are limited to DFFHQNx1 to x3, which scan insertion swaps for SDFHx1 to x3. DFFASRHQNx1 stays
# for the reset synchronizers, the only flops with an asynchronous clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF*}

# REGISTERS
# Keep register names and polarity so that sign-off can pair every flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS KEPT APART
# Only for the size report by unit, which names the units in SYNTH_KEEP. The layout's netlist is flat.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# DESIGN
set_reset_inputs {core_rst_n fab_rst_n}
read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Sign-off counts port budgets from the mean register arrival, not from the clock port, so the ports must not
# gain or lose the estimated tree depth here.
set_clock_latency 0 [all_clocks]

# Clock gates come from the RTL only, each inside vmc_icg. An always-enabled one would be removed without dont_touch.
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Reg-to-reg paths are built with 5% beyond the sign-off derate, which leaves placement some room for about 1% of area.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -path_count 10 -format end > $out_dir/endpoints.txt

# CELL COUNTS
set total 0
set flops 0
set clock_gates 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match ICG* $name]} { incr clock_gates }
}
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]

# The estimate's slack counts wires, clock tree and port buffers, report_checks' only ideal clocks.
set estimate_slack ""
set estimate [open $out_dir/estimate.txt]
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (\S+)$} $line -> slack]
        && ($estimate_slack eq "" || $slack < $estimate_slack)} {
        set estimate_slack $slack
    }
}
close $estimate

set counts [open $out_dir/counts.txt w]
puts $counts [format "%-30s %12s" "top" $top]
puts $counts [format "%-30s %12d" "standard cells" $total]
puts $counts [format "%-30s %12d" "flops" $flops]
puts $counts [format "%-30s %12d" "clock gates" $clock_gates]
puts $counts [format "%-30s %12d" "SLVT cells" $slvt]
puts $counts [format "%-30s %11.1f%%" "SLVT share" $slvt_share]
puts $counts [format "%-30s %12.1f" "cell area (um2)" $cell_area]
puts $counts [format "%-30s %12d" "macros" $macros]
puts $counts [format "%-30s %12.1f" "macro area (um2)" $macro_area]
puts $counts [format "%-30s %12.1f" "worst slack, ideal (ps)" [worst_slack -max]]
puts $counts [format "%-30s %12s" "worst slack, estimate (ps)" $estimate_slack]
close $counts

# SLVT is allowed for at most 28% of the standard cells. The netlist is written only if the share holds.
if {$slvt_share > 28.0} {
    error [format "SLVT share %.1f%% is over the 28%% allowed" $slvt_share]
}

write_netlist $out_dir/$top.v

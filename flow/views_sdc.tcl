source flow/settings.tcl
source flow/read_corners.tcl

set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)

read_db $results_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $views_dir/bushtit_vmc.spef
}

# BUDGETS ON THE BUILT TREE
# Both corners are loaded, so that each clock's reference pin is the register nearest its mean arrival at both.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

set written $results_dir/views_${mode}_written.sdc
write_sdc -no_timestamp -digits 4 $written

# PLAIN SDC
# The library list names this session's files. The driving cell's library differs by corner, so the cell is given
# by name alone. Lines for library cells come once for each corner loaded, and are kept once.
set in [open $written]
set lines [split [read $in] "\n"]
close $in
set out [open $views_dir/bushtit_vmc_$mode.sdc w]
set seen {}
foreach line $lines {
    if {[string match "# libraries:*" $line]} {
        continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *get_lib_cells*" $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    puts $out $line
    if {[string match "current_design *" $line]} {
        puts $out "# Port budgets count from the clock arrival at each -reference_pin, the register nearest the mean"
        puts $out "# arrival of its clock at the slow and the fast corner."
    }
}
close $out

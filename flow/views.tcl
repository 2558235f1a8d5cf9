source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

# ONE CORNER A SESSION
# With both corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}
set_thread_count $thread_count

read_db $results_dir/final.odb
read_spef -corner $corner $views_dir/bushtit_vmc.spef

# CONSTRAINTS WITHOUT THE PORT DRIVER
# The model would count the driving cell of the block's own SDC into every input arc, and the top adds its own.
set in [open $func_sdc]
set lines [split [read $in] "\n"]
close $in
set views_sdc $results_dir/views_$corner.sdc
set out [open $views_sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $out
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -corner $corner -library_name bushtit_vmc_$corner $views_dir/bushtit_vmc_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/bushtit_vmc.lef
}

source flow/settings.tcl
source flow/read_libraries.tcl

read_def $::env(OWN_DEF)
source scripts/own_libraries.tcl
report_cells_without_liberty

# CLOCKS AND PARASITICS
# With extracted parasitics the layout has its clock tree, which is then propagated. Before that the clocks
# are ideal and the wires are estimated from placement.
if {$::env(OWN_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(OWN_SPEF)
    puts "RESULT parasitics extracted"
} else {
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "RESULT parasitics estimated"
}

# ACTIVITY
set pins [llength [get_pins -hierarchical *]]
set ports [llength [get_ports *]]
puts "RESULT pins [expr {$pins + $ports}]"
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)

# POWER AT SS
report_power -format json -digits 6 > $::env(OWN_JSON)
report_power

# SPARE CELLS
# Their own power, by instance, which the totals above include.
set spares [get_cells -quiet spare_*]
puts "RESULT spare_cells [llength $spares]"
if {[llength $spares]} {
    report_power -instances $spares -format json -digits 9 > $::env(OWN_SPARE_JSON)
}
puts "RESULT done 1"

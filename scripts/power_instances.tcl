source flow/settings.tcl
source flow/read_libraries.tcl

read_def $::env(OWN_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(OWN_SPEF)
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)

# POWER BY INSTANCE
# Fill, taps and row ends draw nothing and are left out.
set cells [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*"]
puts "RESULT instances [llength $cells]"
report_power -instances $cells -format json -digits 9 > $::env(OWN_JSON)
report_power -format json -digits 9 > $::env(OWN_TOTAL_JSON)

puts "RESULT done 1"

source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

# HAND-OFF PARASITICS
# The layout tool's own extraction reads about 13% more wire capacitance than the sign-off extraction from the same
# rules, which put the views 13 ps of setup under sign-off on derivative T. The hand-off SPEF is therefore extracted
# here from the final DEF, as sign-off extracts it, with the platform's cut resistances.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(VIEWS_DEF)

set tech [ord::get_db_tech]
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)

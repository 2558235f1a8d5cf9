# ANTENNAS
# The kit states no antenna rules and has no diode, so any finding stops the run.
set antenna_violations [check_antennas -report_file $results_dir/${stage}_antenna.rpt]
if {$antenna_violations} {
    error "check_antennas: $antenna_violations violations"
}

# CHECKS
check_placement -verbose
drt::check_drc -output_file $results_dir/${stage}_check_drc.rpt

# The router's own wiring check, where the tool's make include names a script of its checks.
if {[info exists ::env(PNR_ROUTE_CHECKS)]} {
    source $::env(PNR_ROUTE_CHECKS)
}

write_db $results_dir/$stage.odb
write_def $results_dir/$stage.def

# EXTRACTION
# Extraction drops the router's patches, so it follows the database. The kit has one set of rules, and both
# corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/$stage.spef
}
stage_report $results_dir/$stage.rpt $stage_title

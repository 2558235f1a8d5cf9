# A speed grade's own settings, read after the release's, where the make target names them.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

foreach lib $slow_libs {
    read_liberty $lib
}

set_thread_count $thread_count

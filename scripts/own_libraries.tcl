# A cell whose master has no Liberty cell among the libraries read drops out of the power, the register list and the
# clock sinks without a word. Each check that reads a DEF counts such cells, by master, and fails on any.
proc report_cells_without_liberty {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        dict incr masters [$master getName]
    }
    set missing 0
    dict for {name count} $masters {
        if {![llength [get_lib_cells -quiet $name]]} {
            puts "NO_LIBERTY $name $count"
            incr missing $count
        }
    }
    puts "RESULT no_liberty $missing"
}

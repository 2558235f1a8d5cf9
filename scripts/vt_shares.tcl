# VT SHARES
# Standard cells of one stage database by threshold voltage flavour, fill, decap and taps aside.
read_db $::env(VT_DB)

set counts [dict create L 0 SL 0 R 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
    incr total
}

set line [format "vt shares %-12s %6d cells" [file rootname [file tail $::env(VT_DB)]] $total]
foreach flavour {L SL R other} {
    set count [dict get $counts $flavour]
    append line [format "  %s %6d (%4.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $line

# Opens, dead ends, rings and joints, traced by metal alone.
set wiring_faults [check_wiring]
if {$wiring_faults} {
    error "check_wiring: $wiring_faults faults in the routed wiring"
}

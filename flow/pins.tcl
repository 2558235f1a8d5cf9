set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FREE EDGES
# North pins stay east of the macro row, and west pins below it, so that no pin sits against a macro.
set row_east [$die xMin]
set row_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_east [expr {max($row_east, [$box xMax])}]
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
    }
}
set keepout [expr {round($pin_corner_keepout * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set regions [dict create \
    left   [list [expr {[$die yMin] + $keepout}] [expr {$row_bottom - $halo}]] \
    right  [list [expr {[$die yMin] + $keepout}] [expr {[$die yMax] - $keepout}]] \
    bottom [list [expr {[$die xMin] + $keepout}] [expr {[$die xMax] - $keepout}]] \
    top    [list [expr {$row_east + $halo}] [expr {[$die xMax] - $keepout}]]]

# SIDES
set placed {}
dict for {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lassign [dict get $regions $side] from to
    set span [format "%s:%.3f-%.3f" $side [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
    puts "pins: [llength $names] on $span"
    set_io_pin_constraint -pin_names $names -region $span
    lappend placed {*}$names
}

set unassigned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {$name ni $placed} {
        lappend unassigned $name
    }
}
if {[llength $unassigned]} {
    error "ports without a side: $unassigned"
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

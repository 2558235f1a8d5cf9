set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FREE EDGES
# West pins stay below the view-state macro and east pins below the row. North pins may lie over the row.
set row_bottom [$die yMax]
set west_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
        if {[$box xMin] <= [[$block getCoreArea] xMin]} {
            set west_bottom [expr {min($west_bottom, [$box yMin])}]
        }
    }
}
set keepout [expr {round($pin_corner_keepout * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set regions [dict create \
    left   [list [expr {[$die yMin] + $keepout}] [expr {$west_bottom - $halo}]] \
    right  [list [expr {[$die yMin] + $keepout}] [expr {$row_bottom - $halo}]] \
    bottom [list [expr {[$die xMin] + $keepout}] [expr {[$die xMax] - $keepout}]] \
    top    [list [expr {[$die xMin] + $keepout}] [expr {[$die xMax] - $keepout}]]]

# STRAPS AT THE NORTH EDGE
# Supply straps on the vertical pin layers that end in the core margin under the north edge keep the pins away,
# since a pin on a strap's track has no straight way down.
set pin_reach [expr {round($pin_strap_reach * $dbu)}]
set clearance [expr {round($pin_strap_clearance * $dbu)}]
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni $pin_ver_layers} {
                continue
            }
            if {[$wire yMax] >= [$die yMax] - $pin_reach} {
                lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
            }
        }
    }
}
set merged {}
foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {[llength $merged] && $from <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
    } else {
        lappend merged [list $from $to]
    }
}
puts "pins: [llength $merged] supply spans kept clear on the north edge"

# NORTH PINS IN BUS ORDER
# The intake pins are spread evenly over the whole north edge in name order, on M5 and M7 tracks clear of the
# straps, so that their wires cross the macro row on those layers to the registers under it. The pin placer would
# crowd them into the two ends of the row, the only places near the edge that take cells.
set slots {}
lassign [dict get $regions top] from to
foreach layer_name $pin_ver_layers {
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    foreach x [$grid getGridX] {
        if {$x < $from || $x > $to} {
            continue
        }
        set clear 1
        foreach span $merged {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots [list $x $layer_name [$layer getPitch]]
        }
    }
}
set slots [lsort -integer -index 0 $slots]

set north {}
foreach pattern [dict get $pin_sides top] {
    foreach port [get_ports $pattern] {
        lappend north [get_full_name $port]
    }
}
set north [lsort -dictionary $north]
set count [llength $north]
set last [dict create]
set previous -1
set slot_index 0
for {set k 0} {$k < $count} {incr k} {
    set target [expr {$from + ($to - $from) * ($k + 0.5) / $count}]
    set best ""
    for {set j $slot_index} {$j < [llength $slots]} {incr j} {
        lassign [lindex $slots $j] x layer_name pitch
        if {$x <= $previous} {
            continue
        }
        if {[dict exists $last $layer_name] && $x - [dict get $last $layer_name] < 2 * $pitch} {
            continue
        }
        if {$best eq "" || abs($x - $target) < abs([lindex $slots $best 0] - $target)} {
            set best $j
        } elseif {$x > $target} {
            break
        }
    }
    if {$best eq ""} {
        error "no free track on the north edge for [lindex $north $k]"
    }
    lassign [lindex $slots $best] x layer_name pitch
    place_pin -pin_name [lindex $north $k] -layer $layer_name \
        -location [list [expr {$x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
    dict set last $layer_name $x
    set previous $x
    set slot_index [expr {$best + 1}]
}
puts [format "pins: %d on the north edge in name order, %.3f um apart on average" $count \
    [expr {($to - $from) / double($dbu) / $count}]]

# SIDES
set placed {}
dict for {side patterns} $pin_sides {
    if {$side eq "top"} {
        lappend placed {*}$north
        continue
    }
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

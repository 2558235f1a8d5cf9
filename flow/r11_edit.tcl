set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# WIRES
# Every net whose pins change loses its wire at once. The routing step takes the signal nets without a wire as the
# ones to route, and holds all others.
proc unroute {net} {
    global unwired
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set unwired [$net getName] 1
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    unroute $old
    unroute $net
    # The scan enable tree is dont_touch, which also refuses new loads: the mark is lifted for the edit only.
    set held {}
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend held $touched
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach touched $held {
        $touched setDoNotTouch 1
    }
}

proc is_signal {net} {
    expr {[$net getSigType] ni {POWER GROUND}}
}

proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FREE SITES
# Rows are filled to the last site. A new cell takes a run of fill cells near its target, and only the fill it
# covers is removed. What is left of that fill stays free for the next cell and for filler_placement.
proc index_fill {} {
    global block fill_cells row_orient fill_at site_width dbu
    array unset fill_at
    array unset row_orient
    set site [expr {round($site_width * $dbu)}]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        if {$x % $site} {
            error "row [$row getName] is off the site grid"
        }
        set row_orient($y) [$row getOrient]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            set box [$inst getBBox]
            lappend fill_at([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    foreach y [array names fill_at] {
        set fill_at($y) [lsort -integer -index 0 $fill_at($y)]
    }
}

# Runs of abutting fill or free pieces in one row, as {x1 x2}.
proc fill_runs {y} {
    global fill_at
    set runs {}
    set start ""
    foreach piece $fill_at($y) {
        lassign $piece x1 x2
        if {$start ne "" && $x1 == $end} {
            set end $x2
            continue
        }
        if {$start ne ""} {
            lappend runs [list $start $end]
        }
        set start $x1
        set end $x2
    }
    if {$start ne ""} {
        lappend runs [list $start $end]
    }
    return $runs
}

# HELD WIRES
# Fill has no metal of its own, so held wires on M1 and M2 may run over it. A new cell must not put its pins or
# obstructions on such a wire, and each wire over its outline takes a track that its pins could have used.
set low_layers {M1 M2}
proc index_wires {} {
    global block wires_at row_pitch low_layers
    array unset wires_at
    set row_pitch [[lindex [$block getRows] 0] getSite]
    set row_pitch [$row_pitch getHeight]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set layers [lmap layer $layers {expr {$layer in $low_layers ? $layer : [continue]}}]
            if {![llength $layers]} {
                continue
            }
            set box [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            for {set band [expr {[$shape yMin] / $row_pitch}]} {$band <= [$shape yMax] / $row_pitch} {incr band} {
                lappend wires_at($band) $box
            }
        }
    }
}

# Pin and obstruction shapes of a master on the low layers, as {layer x1 y1 x2 y2} in its own frame.
proc master_shapes {master} {
    global master_shape_cache low_layers
    if {[info exists master_shape_cache([$master getName])]} {
        return $master_shape_cache([$master getName])
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes $box
            }
        }
    }
    lappend boxes {*}[$master getObstructions]
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $low_layers} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set master_shape_cache([$master getName]) $shapes
    return $shapes
}

# Held wires that the cell would touch (-1) or the count of those over its outline.
proc wires_over {master x y orient} {
    global wires_at row_pitch dbu
    set width [$master getWidth]
    set height [$master getHeight]
    set space [expr {round(0.018 * $dbu)}]
    set own {}
    foreach shape [master_shapes $master] {
        lassign $shape layer x1 y1 x2 y2
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend own [list $layer [expr {$x + $x1 - $space}] [expr {$y + $y1 - $space}]             [expr {$x + $x2 + $space}] [expr {$y + $y2 + $space}]]
    }
    set count 0
    set band [expr {($y + $height / 2) / $row_pitch}]
    if {![info exists wires_at($band)]} {
        return 0
    }
    foreach wire $wires_at($band) {
        lassign $wire layers wx1 wy1 wx2 wy2
        if {$wx2 <= $x || $wx1 >= $x + $width || $wy2 <= $y || $wy1 >= $y + $height} {
            continue
        }
        incr count
        foreach shape $own {
            lassign $shape layer x1 y1 x2 y2
            if {$layer in $layers && $wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1} {
                return -1
            }
        }
    }
    return $count
}

# Candidates are taken in order of distance plus a price for each held wire over the outline, within a reach that
# grows until one is free.
proc place_in_fill {inst tx ty} {
    global block fill_at row_orient site_width dbu removed_fill eco_place_reach eco_wire_price
    set site [expr {round($site_width * $dbu)}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set price [expr {round($eco_wire_price * $dbu)}]

    set best ""
    foreach reach [list 2.0 5.0 10.0 $eco_place_reach] {
        set reach [expr {round($reach * $dbu)}]
        set candidates {}
        foreach y [array names fill_at] {
            set dy [expr {abs($y + $height / 2 - $ty)}]
            if {$dy > $reach} {
                continue
            }
            foreach run [fill_runs $y] {
                lassign $run x1 x2
                set low [expr {max($x1, ($tx - $reach) / $site * $site)}]
                set high [expr {min($x2, $tx + $reach) - $width}]
                for {set x $low} {$x <= $high} {incr x $site} {
                    lappend candidates [list [expr {abs($x + $width / 2 - $tx) + $dy}] $x $y]
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost x y
            if {$best ne "" && $cost >= [lindex $best 0]} {
                break
            }
            set wires [wires_over $master $x $y $row_orient($y)]
            if {$wires < 0} {
                continue
            }
            set cost [expr {$cost + $wires * $price}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no free run for [$inst getName] within $eco_place_reach um of its target"
    }
    lassign $best cost x y

    set kept {}
    foreach piece $fill_at($y) {
        lassign $piece x1 x2 name
        if {$x2 <= $x || $x1 >= $x + $width} {
            lappend kept $piece
            continue
        }
        if {$name ne ""} {
            odb::dbInst_destroy [$block findInst $name]
            lappend removed_fill $name
        }
        if {$x1 < $x} {
            lappend kept [list $x1 $x ""]
        }
        if {$x2 > $x + $width} {
            lappend kept [list [expr {$x + $width}] $x2 ""]
        }
    }
    set fill_at($y) [lsort -integer -index 0 $kept]

    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lassign [centre $inst] cx cy
    return [expr {(abs($cx - $tx) + abs($cy - $ty)) / double($dbu)}]
}

# SCAN LINKS
# The cell after a net on a chain: the next scan flop, or the scan-out port. Repair has put hold buffers and
# inverter pairs into some links, so the search goes through buffers and inverters. Returns {flop SI-iterm},
# {port bterm} or {}.
proc scan_next {net} {
    global scan_out_port
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm]
            }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

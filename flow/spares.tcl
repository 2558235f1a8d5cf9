# SPARE CELLS
# Clusters of spare cells for a later change in metal alone. They are made after the first placement and the scan
# stitch, so that no chain holds them, and before the clock tree, so that the tree does not see their flops.
#
# Each cluster is two rows of cells placed FIRM (FIXED in DEF) (flow/r13_settings.tcl gives the mix and the rows). Every input is
# tied to the cluster's own tie cell and every output is left open. The combinational spares and the ties are
# dont_touch, and so are the tie nets. The flops are not, since a dont_touch flop stops the tree builder, and their
# clock pins are tied low like every other spare input. Names are spare_NN_ROLE, with tie nets spare_NN_lo and spare_NN_hi.
#
# Places: a staggered lattice over the logic region (the rows less the macro channels), each point moved to the
# nearest place where the cluster lies on rows, clear of the channels, the taps, other clusters and a band along the
# die's edges. Points that reach no site are dropped, clusters are then added at any site farther than the reach
# from every cluster's centre, and clusters whose sites all have another within reach are dropped again.
# Writes $results_dir/spares.txt: one line per cluster with its name and centre in um.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set db [ord::get_db]

proc dbu_of {um} {
    global dbu
    return [expr {round($um * $dbu)}]
}

# ROWS
# Row pieces by their bottom edge: a list of {xmin xmax orient}.
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_pitch [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_step [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]

# BLOCKED BOXES
# The macro channels (the floorplan's soft blockages), and fixed cells (taps) by row.
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed_at [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set edge [dbu_of $spare_edge_keepout]
set keep_box [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] \
                   [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc in_channel {x y} {
    global channels
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# CLUSTER SHAPE
set roles {}
set masters [dict create tielo $spare_tie_lo tiehi $spare_tie_hi]
set ties [dict create]
foreach {role master tie} $spare_cells {
    lappend roles $role
    dict set masters $role $master
    dict set ties $role $tie
}
set row_widths {}
foreach row_roles $spare_rows {
    set width 0
    foreach role $row_roles {
        set master [$db findMaster [dict get $masters $role]]
        if {$master eq "NULL"} {
            error "spare master [dict get $masters $role] not in the libraries"
        }
        incr width [$master getWidth]
    }
    lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $spare_rows] * $row_pitch}]

# A cluster with its south-west corner at x, y is legal when each of its rows lies within one row piece, clear of the
# channels, fixed cells, clusters placed so far and the edge band.
set placed_boxes {}
proc legal {x y} {
    global rows_at row_pitch cluster_width cluster_height channels fixed_at placed_boxes keep_box spare_rows
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
    lassign $keep_box kx0 ky0 kx1 ky1
    if {$x < $kx0 || $y < $ky0 || $x + $cluster_width > $kx1 || $y + $cluster_height > $ky1} {
        return 0
    }
    for {set k 0} {$k < [llength $spare_rows]} {incr k} {
        set ry [expr {$y + $k * $row_pitch}]
        if {![dict exists $rows_at $ry]} {
            return 0
        }
        set inside 0
        foreach piece [dict get $rows_at $ry] {
            lassign $piece px0 px1
            if {$x >= $px0 && $x + $cluster_width <= $px1} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $fixed_at $ry]} {
            foreach span [dict get $fixed_at $ry] {
                lassign $span fx0 fx1
                if {$x < $fx1 && $fx0 < $x + $cluster_width} {
                    return 0
                }
            }
        }
    }
    foreach other [concat $channels $placed_boxes] {
        if {[overlaps $box $other]} {
            return 0
        }
    }
    return 1
}

# The legal corner whose centre is nearest a target centre, searched over row pairs and site steps within a window.
proc snap {tx ty} {
    global row_ys row_pitch site_step cluster_width cluster_height dbu
    set window [expr {round(12.0 * $dbu)}]
    set step [expr {4 * $site_step}]
    set x0 [lindex $row_ys 0]
    set candidates {}
    foreach y $row_ys {
        set cy [expr {$y + $cluster_height / 2}]
        if {abs($cy - $ty) > $window} {
            continue
        }
        set xs [expr {$tx - $cluster_width / 2 - $window}]
        set xs [expr {$xs - ($xs % $step)}]
        for {set x $xs} {$x <= $tx + $window} {incr x $step} {
            set cx [expr {$x + $cluster_width / 2}]
            lappend candidates [list [expr {abs($cx - $tx) + abs($cy - $ty)}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[legal $x $y]} {
            return [list $x $y]
        }
    }
    return {}
}

# SITES
# The logic region's sites, sampled along every second row.
set sample [dbu_of $spare_sample]
set sites {}
set k 0
foreach y $row_ys {
    if {[incr k] % 2} {
        continue
    }
    foreach piece [dict get $rows_at $y] {
        lassign $piece px0 px1
        for {set x [expr {$px0 + $site_step / 2}]} {$x < $px1} {incr x $sample} {
            set sy [expr {$y + $row_pitch / 2}]
            if {![in_channel $x $sy]} {
                lappend sites [list $x $sy]
            }
        }
    }
}
puts "spares: [llength $sites] sites sampled"

set reach [dbu_of $spare_reach]
proc reaches {cx cy x y} {
    global reach
    return [expr {abs($cx - $x) + abs($cy - $y) <= $reach}]
}

# LATTICE
set centres {}
set pitch_y [dbu_of $spare_lattice]
set pitch_x [expr {2 * $pitch_y}]
set j 0
for {set ty [expr {[$core yMin] + $pitch_y / 2}]} {$ty < [$core yMax] + $pitch_y} {incr ty $pitch_y} {
    set offset [expr {$j % 2 ? $pitch_y : 0}]
    for {set tx [expr {[$core xMin] + $pitch_y / 2 + $offset}]} {$tx < [$core xMax] + $pitch_y} {incr tx $pitch_x} {
        set useful 0
        foreach site $sites {
            if {[reaches $tx $ty {*}$site]} {
                set useful 1
                break
            }
        }
        if {!$useful} {
            continue
        }
        set corner [snap $tx $ty]
        if {![llength $corner]} {
            puts "spares: no place near lattice point [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]"
            continue
        }
        lassign $corner x y
        lappend placed_boxes [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        lappend centres [list [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
    }
    incr j
}
puts "spares: [llength $centres] clusters from the lattice"

# COVERAGE
proc uncovered {} {
    global sites centres
    set left {}
    foreach site $sites {
        set hit 0
        foreach centre $centres {
            if {[reaches {*}$centre {*}$site]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            lappend left $site
        }
    }
    return $left
}

set added 0
for {set round 0} {$round < 100} {incr round} {
    set left [uncovered]
    if {![llength $left]} {
        break
    }
    lassign [lindex $left 0] tx ty
    set corner [snap $tx $ty]
    if {![llength $corner]} {
        error "spares: no place within reach of site [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]"
    }
    lassign $corner x y
    lappend placed_boxes [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
    lappend centres [list [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
    incr added
}
if {[llength [uncovered]]} {
    error "spares: [llength [uncovered]] sites still out of reach"
}
puts "spares: $added clusters added for sites out of reach"

# Clusters whose every site has another cluster in reach are dropped, most redundant first.
set dropped 0
while 1 {
    set counts [lrepeat [llength $sites] 0]
    set covers {}
    foreach centre $centres {
        set mine {}
        set s 0
        foreach site $sites {
            if {[reaches {*}$centre {*}$site]} {
                lset counts $s [expr {[lindex $counts $s] + 1}]
                lappend mine $s
            }
            incr s
        }
        lappend covers $mine
    }
    set best -1
    set best_min 0
    for {set c 0} {$c < [llength $centres]} {incr c} {
        set least 1000
        foreach s [lindex $covers $c] {
            set least [expr {min($least, [lindex $counts $s])}]
        }
        if {$least >= 2 && $least > $best_min} {
            set best $c
            set best_min $least
        }
    }
    if {$best < 0} {
        break
    }
    set centres [lreplace $centres $best $best]
    set placed_boxes [lreplace $placed_boxes $best $best]
    incr dropped
}
puts "spares: $dropped clusters dropped as redundant, [llength $centres] kept"

# CELLS
set order [lsort -integer -index 1 [lsort -integer -index 0 [lmap box $placed_boxes {lrange $box 0 1}]]]
set spare_list {}
set count 0
foreach corner $order {
    lassign $corner cx cy
    set name [format "spare_%02d" $count]
    set nets [dict create lo [odb::dbNet_create $block ${name}_lo] hi [odb::dbNet_create $block ${name}_hi]]
    set r 0
    foreach row_roles $spare_rows {
        set y [expr {$cy + $r * $row_pitch}]
        set orient ""
        foreach piece [dict get $rows_at $y] {
            lassign $piece px0 px1 porient
            if {$cx >= $px0 && $cx < $px1} {
                set orient $porient
            }
        }
        set x $cx
        foreach role $row_roles {
            set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $role]] ${name}_$role]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$role eq "tielo" || $role eq "tiehi"} {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect [dict get $nets [string range $role 3 end]]
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets [dict get $ties $role]]
                }
            }
            if {![string match ff* $role]} {
                $inst setDoNotTouch 1
            }
        }
        incr r
    }
    dict for {kind net} $nets {
        $net setDoNotTouch 1
    }
    lappend spare_list [format "%s %.3f %.3f" $name [expr {($cx + $cluster_width / 2) / double($dbu)}] \
        [expr {($cy + $cluster_height / 2) / double($dbu)}]]
    incr count
}
global_connect

set out [open $results_dir/spares.txt w]
puts $out "# cluster  centre x, y (um); written by flow/spares.tcl"
puts $out [join $spare_list \n]
close $out
puts [format "spares: %d clusters of %d cells, %.1f x %.2f um each" $count [expr {[llength $roles] + 2}] \
    [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]

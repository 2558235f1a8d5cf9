set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tap doubles as the end cap, so every row piece beside a macro gets a tap at each end however short it is.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# REACH
# Any row stretch still farther than the sign-off reach from a tap gets more taps, evenly spaced.
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

set reach [expr {round($tap_reach * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend xs $x
            }
        }
    }
    set edges [concat [expr {[$box xMin] - $reach}] [lsort -integer $xs] [expr {[$box xMax] + $reach}]]
    for {set k 1} {$k < [llength $edges]} {incr k} {
        set left [lindex $edges $k-1]
        set right [lindex $edges $k]
        set pieces [expr {int(ceil(($right - $left) / double(2 * $reach)))}]
        for {set j 1} {$j < $pieces} {incr j} {
            set x [expr {$left + ($right - $left) * $j / $pieces}]
            set x [expr {max([$box xMin], min([$box xMax] - [$tap_master getWidth], $x))}]
            set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_step * $site_step}]
            set tap [odb::dbInst_create $block $tap_master "TAP_REACH_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus LOCKED
            incr added
        }
    }
}
puts "taps: $added added for reach"

source flow/settings.tcl
source flow/read_libraries.tcl

set netlist $::env(NETLIST)
read_verilog $netlist
link_design $design

# OUTLINE AND ROWS
# Release 1.0's die and core, and its rows as they were cut around the macros. The grade's netlist does not size them.
source $::env(REFERENCE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != $reference_dbu} {
    error "database units $dbu, reference $reference_dbu"
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
initialize_floorplan -site $site -die_area [lmap value $reference_die {um $value}] \
    -core_area [lmap value $reference_core {um $value}]
source $platform_dir/openRoad/make_tracks.tcl

set row_site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach row $reference_rows {
    lassign $row name site_name x y orient direction count spacing
    if {$site_name ne [$row_site getName]} {
        error "row $name of the reference is on site $site_name"
    }
    odb::dbRow_create $block $name $row_site $x $y $orient $direction $count $spacing
}

# MACROS
# Places and orientations of release 1.0, with its halos and channel blockages.
set moved 0
foreach entry $reference_macros {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "macro $name ($master) of the reference is not in the netlist"
    }
}
source flow/macros.tcl
foreach entry $reference_macros {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] placed_x placed_y
    if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orient} {
        incr moved
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
if {$moved} {
    error "$moved macros differ from release 1.0, so the channel blockages would not match them"
}

# PINS
# Every pin shape of release 1.0. The pin placer does not run for the grade.
set pin_count 0
foreach entry $reference_pins {
    lassign $entry name shapes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of the reference is not a port of the netlist"
    }
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1 status
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$block getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
    }
    incr pin_count
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin in the reference"
    }
}
puts "floorplan: release 1.0's outline, [llength $reference_rows] rows, [llength $reference_macros] macros and\
    $pin_count pins"

# TAPS, GRID
source flow/taps.tcl
set rows [lmap row [$block getRows] {
    lassign [$row getOrigin] x y
    list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] [$row getSiteCount] \
        [$row getSpacing]
}]
if {$rows ne $reference_rows} {
    error "rows after the taps differ from release 1.0's"
}
source flow/grid.tcl

file mkdir $results_dir
write_def $results_dir/2_1_floorplan.def

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def

source flow/settings.tcl
source flow/read_libraries.tcl

# RELEASE 1.0 FLOORPLAN
# The grade is a drop-in, so its outline, rows, macro places and pins are those of release 1.0's final layout. They
# are queried here and written as data for the grade's floorplan.
set reference $::env(REFERENCE_DEF)
set out_file $::env(REFERENCE_TCL)
read_def $reference

set block [ord::get_db_block]
set out [open $out_file w]
puts $out "# Queried from $reference by flow/r12_reference.tcl."

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [list set reference_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $out [list set reference_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
puts $out [list set reference_dbu [$block getDbUnitsPerMicron]]

# ROWS
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]]
}
puts $out [list set reference_rows $rows]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        lappend macros [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
puts $out [list set reference_macros $macros]

# PINS
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$bpin getPlacementStatus]]
        }
    }
    lappend pins [list [$bterm getName] $shapes]
}
puts $out [list set reference_pins $pins]
close $out

puts [format "reference: die %s, core %s, %d rows, %d macros, %d pins" [list [$die xMin] [$die yMin] [$die xMax] \
    [$die yMax]] [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [llength $rows] [llength $macros] \
    [llength $pins]]

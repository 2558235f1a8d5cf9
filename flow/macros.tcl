set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACRO ORDER
set ordered {}
foreach entry $macro_order {
    lassign $entry master pattern
    set found {}
    foreach cell [get_cells -filter "ref_name == $master"] {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && $name ni $ordered} {
            lappend found $name
        }
    }
    lappend ordered {*}[lsort -dictionary $found]
}

set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend all_macros [$inst getName]
    }
}
if {[llength $ordered] != [llength $all_macros]} {
    error "macro order covers [llength $ordered] of [llength $all_macros] macros: $all_macros"
}

# CHANNEL WIDTH
# Each channel holds the pin escapes and about five hold buffers for every data input of the macro to its west.
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]

proc channel_width {master} {
    global hold_buffers_per_input buffer_area channel_fill channel_min_width macro_halo dbu x_step
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && ![string match -nocase *clk* [$mterm getName]]} {
            incr inputs
        }
    }
    set height [expr {[$master getHeight] / double($dbu)}]
    set room [expr {$hold_buffers_per_input * $inputs * $buffer_area / ($channel_fill * $height)}]
    set width [expr {max([dict get $channel_min_width [$master getName]], $room + 2 * $macro_halo)}]
    return [expr {ceil($width / $x_step - 1e-6) * $x_step}]
}

# MACRO ROW
# The row starts flush with the west core edge and each macro's top sits on the north core edge, rounded
# down to an M4 track so that the pins, mirrored to the east side, stay on track.
set x [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

foreach name $ordered {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($core_top - $height) / $macro_y_step + 1e-6) * $macro_y_step}]

    place_macro -macro_name $name -location [list $x $y] -orientation $macro_orient
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo

    set channel [channel_width $master]
    set box [$inst getBBox]
    puts [format "macro %-40s %-16s at %8.3f %8.3f  %s  channel %.3f" $name [$master getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $channel]

    if {$channel_blockage} {
        set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
            [expr {[$box xMax] + round($channel * $dbu)}] [$core yMax]]
        $blockage setSoft
    }
    set x [expr {ceil(([$box xMax] / double($dbu) + $channel) / $x_step - 1e-6) * $x_step}]
}

if {$x > [$core xMax] / double($dbu)} {
    error [format "macro row ends at %.2f um, east of the core edge" $x]
}
puts [format "macro row: %.2f of %.2f um wide" [expr {$x - [$core xMin] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}]]

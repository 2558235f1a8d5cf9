set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# COLUMNS
set columns {}
set placed_names {}
foreach column $macro_columns {
    set names {}
    foreach entry $column {
        lassign $entry master pattern
        set found {}
        foreach cell [get_cells -filter "ref_name == $master"] {
            set name [get_full_name $cell]
            if {[string match $pattern $name] && $name ni $placed_names} {
                lappend found $name
            }
        }
        if {[llength $found] != 1} {
            error "macro column entry {$entry} matches [llength $found] macros: $found"
        }
        lappend names {*}$found
        lappend placed_names {*}$found
    }
    lappend columns $names
}

set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend all_macros [$inst getName]
    }
}
if {[llength $placed_names] != [llength $all_macros]} {
    error "macro columns cover [llength $placed_names] of [llength $all_macros] macros: $all_macros"
}

# CHANNEL WIDTH
# A column's channel holds the pin escapes and about five hold buffers for every data input of its macros.
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]

proc data_inputs {master} {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && ![string match -nocase *clk* [$mterm getName]]} {
            incr inputs
        }
    }
    return $inputs
}

# COLUMN WIDTHS
# Each column's width and channel come first, so that the row's spare width can go to one channel.
set column_widths {}
set channels {}
foreach names $columns {
    set width 0.0
    set inputs 0
    set height_sum 0.0
    set minimum 0.0
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        set width [expr {max($width, [$master getWidth] / double($dbu))}]
        incr inputs [data_inputs $master]
        set height_sum [expr {$height_sum + [$master getHeight] / double($dbu)}]
        set minimum [expr {max($minimum, [dict get $channel_min_width [$master getName]])}]
    }
    set room [expr {$hold_buffers_per_input * $inputs * $buffer_area / ($channel_fill * $height_sum)}]
    set channel [expr {max($minimum, $room + 2 * $macro_halo)}]
    lappend column_widths $width
    lappend channels [expr {ceil($channel / $x_step - 1e-6) * $x_step}]
    puts [format "column of %d: %d data inputs over %.2f um, channel %.3f um" [llength $names] $inputs $height_sum \
        [lindex $channels end]]
}

set row_width 0.0
foreach width $column_widths channel $channels {
    set row_width [expr {ceil(($row_width + $width + $channel) / $x_step - 1e-6) * $x_step}]
}
set spare [expr {floor(([$core dx] / double($dbu) - $row_width) / $x_step + 1e-6) * $x_step}]
if {$spare < 0} {
    error [format "macro row %.2f um wide, core %.2f um" $row_width [expr {[$core dx] / double($dbu)}]]
}
set wide_column [lsearch -exact [lmap names $columns {lindex $names 0}] $macro_spare_channel]
if {$wide_column < 0} {
    error "no column holds $macro_spare_channel"
}
lset channels $wide_column [expr {[lindex $channels $wide_column] + $spare}]
puts [format "spare %.3f um of the row goes to the channel east of %s" $spare $macro_spare_channel]

# MACRO ROW
# Each column starts at the north core edge, rounded down to an M4 track so that the mirrored pins stay on track.
set x [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

foreach names $columns channel $channels {
    set top $core_top
    set east $x
    set column_bottom $core_top
    foreach name $names {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {floor(($top - $height) / $macro_y_step + 1e-6) * $macro_y_step}]

        place_macro -macro_name $name -location [list $x $y] -orientation $macro_orient
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo

        set box [$inst getBBox]
        puts [format "macro %-40s %-16s at %8.3f %8.3f  %s  channel %.3f" $name [$master getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $channel]
        set east [expr {max($east, [$box xMax] / double($dbu))}]
        set column_bottom [expr {[$box yMin] / double($dbu)}]
        set top [expr {$y - $macro_stack_gap}]
    }

    if {$channel_blockage} {
        set blockage [odb::dbBlockage_create $block [expr {round($east * $dbu)}] [expr {round($column_bottom * $dbu)}] \
            [expr {round(($east + $channel) * $dbu)}] [$core yMax]]
        $blockage setSoft
    }
    set x [expr {ceil(($east + $channel) / $x_step - 1e-6) * $x_step}]
}

if {$x > [$core xMax] / double($dbu) + 1e-6} {
    error [format "macro row ends at %.2f um, east of the core edge" $x]
}
puts [format "macro row: %.2f of %.2f um wide" [expr {$x - [$core xMin] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}]]

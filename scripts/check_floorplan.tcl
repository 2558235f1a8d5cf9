if {![info exists ::env(CHECK_DEF)] || ![info exists ::env(CHECK_PLAN)]} {
    puts "check_floorplan: set CHECK_DEF to the DEF, CHECK_PLAN to the release's floorplan description, and CHECK_STAGE to floorplan or place"
    exit 2
}
set def_file $::env(CHECK_DEF)
set plan_file $::env(CHECK_PLAN)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "floorplan"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# TARGETS
set least_halo 1.0
set pin_track_layer M4
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set mesh_layers {M8 M9}
set supply_pin_layer M9
set narrow_strap 0.2
set stack_piece 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_reach 30.0
set chain_count 8
set separate_clock fab_clk
set not_last {*.stage1*}

# FLOORPLAN DESCRIPTION
# Each line is a key and its words. A line that the check does not know stops it.
proc plan_error {text} {
    global plan_file
    puts "check_floorplan: $plan_file: $text"
    exit 2
}

if {![file isfile $plan_file] || [file size $plan_file] == 0} {
    plan_error "missing or empty"
}
set arity {utilization {2 2} aspect {2 2} macro {2 3} stack_gap {1 1} pins {2 -1} pin_layers {2 -1}
           clear_of_row {1 -1} over_row {1 -1} bridge_cells {1 -1} bridge {4 -1}
           spare_cell {2 2} spare_clusters {2 2} spare_reach {1 1} spare_edge {1 1} spare_clear_of {1 -1}
           spare_tied {0 0}}
set plan [dict create]
set handle [open $plan_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    set key [lindex $words 0]
    set values [lrange $words 1 end]
    if {![dict exists $arity $key]} {
        plan_error "line $number: unknown key $key"
    }
    lassign [dict get $arity $key] least most
    if {[llength $values] < $least || ($most >= 0 && [llength $values] > $most)} {
        plan_error "line $number: $key takes [expr {$least == $most ? $least : "$least or more"}] words"
    }
    dict lappend plan $key $values
}
close $handle
foreach key {utilization aspect macro pins bridge_cells bridge} {
    if {![dict exists $plan $key]} {
        plan_error "no $key line"
    }
}

set sides {north top south bottom east right west left}
proc side_of {edge} {
    global sides
    if {![dict exists $sides $edge]} {
        plan_error "unknown edge $edge"
    }
    return [dict get $sides $edge]
}

lassign [lindex [dict get $plan utilization] end] target_utilization utilization_tolerance
lassign [lindex [dict get $plan aspect] end] target_aspect aspect_tolerance

# Columns west to east, each a list of master and instance from north to south. No instance means any of the master.
set planned_columns {}
foreach entry [dict get $plan macro] {
    lassign $entry column master instance
    if {![string is integer -strict $column] || $column < 1 || $column > [llength $planned_columns] + 1} {
        plan_error "macro columns must count up from 1: $entry"
    }
    if {$column > [llength $planned_columns]} {
        lappend planned_columns {}
    }
    lset planned_columns [expr {$column - 1}] end+1 [list $master $instance]
}
set macro_masters [lsort -unique [lmap entry [dict get $plan macro] {lindex $entry 1}]]
set stack_gap [expr {[dict exists $plan stack_gap] ? [lindex [dict get $plan stack_gap] end 0] : 0.0}]
foreach value [list $target_utilization $utilization_tolerance $target_aspect $aspect_tolerance $stack_gap] {
    if {![string is double -strict $value]} {
        plan_error "$value is not a number"
    }
}

set pin_sides {}
foreach entry [dict get $plan pins] {
    set side [side_of [lindex $entry 0]]
    foreach pattern [lrange $entry 1 end] {
        lappend pin_sides $pattern $side
    }
}
set pin_layers [dict create]
if {[dict exists $plan pin_layers]} {
    foreach entry [dict get $plan pin_layers] {
        dict set pin_layers [side_of [lindex $entry 0]] [lrange $entry 1 end]
    }
}
set clear_sides {}
if {[dict exists $plan clear_of_row]} {
    set clear_sides [lmap edge [concat {*}[dict get $plan clear_of_row]] {side_of $edge}]
}
set over_row [expr {[dict exists $plan over_row] ? [concat {*}[dict get $plan over_row]] : {}}]
if {[llength $over_row] && ![dict exists $pin_layers top]} {
    plan_error "pins over the row need the north edge's pin_layers"
}

set bridge_cells [concat {*}[dict get $plan bridge_cells]]
set bridge_words [lindex [dict get $plan bridge] end]
lassign $bridge_words bridge_side bridge_column bridge_share
set bridge_label [lrange $bridge_words 3 end]
if {$bridge_side ni {east west} || ![string is integer -strict $bridge_column] || ![string is double -strict $bridge_share]} {
    plan_error "bridge takes east or west, a column and a share in percent: $bridge_words"
}

# SPARE RULES
set spare_keys [lsearch -all -inline [dict keys $plan] spare_*]
set spare_planned [expr {[llength $spare_keys] > 0}]
if {$spare_planned} {
    foreach key {spare_cell spare_clusters spare_reach spare_edge} {
        if {![dict exists $plan $key]} {
            plan_error "spare rules need a $key line"
        }
    }
    set spare_roles [dict create]
    foreach entry [dict get $plan spare_cell] {
        lassign $entry role master
        if {[dict exists $spare_roles $role]} {
            plan_error "spare role $role given twice"
        }
        dict set spare_roles $role $master
    }
    lassign [lindex [dict get $plan spare_clusters] end] spare_least spare_most
    set spare_reach [lindex [dict get $plan spare_reach] end 0]
    set spare_edge [lindex [dict get $plan spare_edge] end 0]
    set spare_clear [expr {[dict exists $plan spare_clear_of] ? [concat {*}[dict get $plan spare_clear_of]] : {}}]
    set spare_tied [dict exists $plan spare_tied]
    if {![string is integer -strict $spare_least] || ![string is integer -strict $spare_most] || $spare_least > $spare_most} {
        plan_error "spare_clusters takes the least and the most count: $spare_least $spare_most"
    }
    foreach value [list $spare_reach $spare_edge] {
        if {![string is double -strict $value]} {
            plan_error "$value is not a number"
        }
    }
    foreach word $spare_clear {
        if {$word ne "channels"} {
            plan_error "spare_clear_of takes channels, not $word"
        }
    }
}

# LAYOUT
# The cell LEFs are the flow's, with the release's own settings where GRADE_SETTINGS names them. The settings are
# read in an interpreter of their own, since many of their names are also this check's.
set settings [interp create]
$settings eval {source flow/settings.tcl}
if {[info exists ::env(GRADE_SETTINGS)]} {
    $settings eval [list source $::env(GRADE_SETTINGS)]
}
set cell_lefs [$settings eval {set cell_lefs}]
interp delete $settings
puts "INFO  libraries      [join [lmap lef $cell_lefs {file tail $lef}] {, }]"

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc verdict {item ok text} {
    global failures
    puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr failures
    }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.2f%% (cells %.0f, macros %.0f over core %.0f um2; taps add %.2f points)" $utilization \
    $cell_area $macro_area $core_area [expr {100 * $tap_area / $core_area}]]
if {$stage eq "floorplan"} {
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $text
} else {
    puts "INFO  utilization   $text"
}

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "core %.3f x %.3f um, width over height %.3f, die %.3f x %.3f um" \
    [um [$core dx]] [um [$core dy]] $aspect [um [$die dx]] [um [$die dy]]]

# MACROS
# Macros whose spans across the row overlap form a column, listed north to south.
set columns {}
set column_east 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[llength $columns] && [$box xMin] < $column_east} {
        lset columns end end+1 $inst
        set column_east [expr {max($column_east, [$box xMax])}]
    } else {
        lappend columns [list $inst]
        set column_east [$box xMax]
    }
}
set columns [lmap column $columns {lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $column}]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}
proc column_text {column} {
    return [join [lmap inst $column {[$inst getMaster] getName}] /]
}

set order_ok [expr {[llength $columns] == [llength $planned_columns]}]
foreach column $columns planned $planned_columns {
    if {[llength $column] != [llength $planned]} {
        set order_ok 0
        continue
    }
    foreach inst $column entry $planned {
        lassign $entry master instance
        if {[[$inst getMaster] getName] ne $master || ($instance ne "" && [plain_name $inst] ne $instance)} {
            set order_ok 0
        }
    }
}
set text "west to east: [lmap column $columns {column_text $column}]"
if {!$order_ok} {
    append text "; planned: " [join [lmap planned $planned_columns {
        join [lmap entry $planned {expr {[lindex $entry 1] eq "" ? [lindex $entry 0] : "[lindex $entry 0] [lindex $entry 1]"}}] /
    }] ", "]
}
verdict macro-order $order_ok $text

set grid [$tech getManufacturingGrid]
set pin_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer $pin_track_layer]] getGridY] {
    dict set pin_tracks $y 1
}
set tops {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    verdict macro-orient [expr {$orient in {R0 MY}}] "$name [expr {$orient eq "MY" ? "FN" : $orient eq "R0" ? "N" : $orient}]"
    verdict macro-grid [expr {$x % $grid == 0 && $y % $grid == 0}] [format "%s at %.3f %.3f" $name [um $x] [um $y]]

    set east 0
    set other 0
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] == [$box xMax]} {
            incr east
        } else {
            incr other
        }
        if {![dict exists $pin_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
            incr off_track
        }
    }
    verdict macro-pins [expr {$other == 0 && $east > 0 && $off_track == 0}] \
        "$name: $east signal pins on the east edge, $other elsewhere, $off_track off the $pin_track_layer tracks"

    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict macro-halo 0 "$name has no halo"
    } else {
        set least [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
        verdict macro-halo [expr {$least >= $least_halo}] [format "%s halo %.2f um" $name $least]
    }
}
set tops [lmap column $columns {[[lindex $column 0] getBBox] yMax}]
set north [expr {[$core yMax] - [tcl::mathfunc::min {*}$tops]}]
set spread [expr {[tcl::mathfunc::max {*}$tops] - [tcl::mathfunc::min {*}$tops]}]
verdict macro-row [expr {[um $north] < 0.27 && [um $spread] < 0.27}] \
    [format "macro tops at most %.3f um below the north core edge, %.3f um apart" [um $north] [um $spread]]

# STACKS
# In a column of two or more macros each sits under the one above, east edges aligned so that their pins face one
# channel.
for {set k 0} {$k < max([llength $columns], [llength $planned_columns])} {incr k} {
    set column [lindex $columns $k]
    set planned [lindex $planned_columns $k]
    if {[llength $column] < 2 && [llength $planned] < 2} {
        continue
    }
    if {[llength $column] != [llength $planned]} {
        verdict macro-stack 0 "column [expr {$k + 1}] holds [expr {[llength $column] ? [column_text $column] : "no macro"}], planned [join [lmap entry $planned {lindex $entry 0}] /]"
        continue
    }
    for {set j 1} {$j < [llength $column]} {incr j} {
        set upper [[lindex $column $j-1] getBBox]
        set lower [[lindex $column $j] getBBox]
        set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
        set offset [um [expr {abs([$upper xMax] - [$lower xMax])}]]
        verdict macro-stack [expr {$gap >= 0 && $gap <= $stack_gap && $offset < 0.27}] \
            [format "%s under %s, %.3f um apart, east edges %.3f um apart" [[lindex $column $j] getName] \
            [[lindex $column $j-1] getName] $gap $offset]
    }
}

# KEEP-OUTS
# No row and no cell may lie in a macro or its halo, and the rows east of each column must hold the hold buffers of
# its macros.
proc keepout {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set zones [lmap inst $macros {keepout $inst}]

set bad_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $zone]} {
            incr bad_rows
        }
    }
}
verdict keepout-rows [expr {$bad_rows == 0}] "$bad_rows rows inside a macro halo"

set bad_cells {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $zone]} {
            lappend bad_cells [$inst getName]
        }
    }
}
verdict keepout-cells [expr {![llength $bad_cells]}] "[llength $bad_cells] cells inside a macro halo [lrange $bad_cells 0 4]"

set buffer [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
proc column_box {column} {
    set boxes [lmap inst $column {$inst getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
for {set k 0} {$k < [llength $columns]} {incr k} {
    set column [lindex $columns $k]
    lassign [column_box $column] west south column_east north
    set east [expr {$k + 1 < [llength $columns] ? [lindex [column_box [lindex $columns $k+1]] 0] : [$core xMax]}]
    set inputs 0
    foreach inst $column {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && ![string match -nocase *clk* [$mterm getName]]} {
                incr inputs
            }
        }
    }
    set room 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set x0 [expr {max([$rbox xMin], $column_east)}]
        set x1 [expr {min([$rbox xMax], $east)}]
        if {$x1 > $x0 && [$rbox yMin] >= $south && [$rbox yMax] <= $north} {
            set room [expr {$room + [um [expr {$x1 - $x0}]] * [um [$rbox dy]]}]
        }
    }
    set need [expr {$hold_buffers_per_input * $inputs * $buffer_area}]
    verdict hold-room [expr {$room >= $need}] [format "%s: %.0f um2 of rows beside %s pins for %d inputs, %.0f um2 of buffers" \
        [join [lmap inst $column {$inst getName}] " and "] $room [expr {[llength $column] > 1 ? "their" : "its"}] $inputs $need]
}

# PINS
set wrong {}
set counts [dict create left 0 right 0 bottom 0 top 0]
set bad_layers {}
set row_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
# A pin on the west or east edge is beside the row when it lies above the bottom of the column nearest that edge.
set row_bottom [dict create left [lindex [column_box [lindex $columns 0]] 1] right [lindex [column_box [lindex $columns end]] 1]]
set beside_macros {}
set over_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply ? $layer ne $supply_pin_layer : $layer ni $signal_layers} {
                lappend bad_layers "$name:$layer"
            }
        }
    }
    if {$supply} {
        continue
    }
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side left }
    if {[$box xMax] >= [$die xMax]} { set side right }
    if {[$box yMin] <= [$die yMin]} { set side bottom }
    if {[$box yMax] >= [$die yMax]} { set side top }
    set expected ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$side eq "" || $side ne $expected} {
        lappend wrong "$name on [expr {$side eq "" ? "no edge" : $side}], not $expected"
    } else {
        dict incr counts $side
    }
    set beside [expr {($side eq "top" && [$box xMin] < $row_east) || ($side in {left right} && [$box yMax] > [dict get $row_bottom $side])}]
    if {!$beside || $side ni $clear_sides} {
        continue
    }
    set over 0
    if {$side eq "top"} {
        foreach pattern $over_row {
            if {[string match $pattern $name]} {
                set over 1
            }
        }
    }
    if {!$over} {
        lappend beside_macros $name
        continue
    }
    set layers [lsort -unique [concat {*}[lmap pin [$bterm getBPins] {lmap shape [$pin getBoxes] {[$shape getTechLayer] getName}}]]]
    if {[llength [lmap layer $layers {expr {$layer in [dict get $pin_layers top] ? [continue] : $layer}}]]} {
        lappend beside_macros "$name on $layers"
    } else {
        lappend over_pins $bterm
    }
}
verdict pin-sides [expr {![llength $wrong]}] "[dict get $counts left] west, [dict get $counts right] east, [dict get $counts bottom] south, [dict get $counts top] north [lrange $wrong 0 4]"
set text "[llength $beside_macros] pins beside the macro row"
if {[llength $over_row]} {
    append text ", [llength $over_pins] over it on [dict get $pin_layers top]"
}
verdict pin-macros [expr {![llength $beside_macros]}] "$text [lrange $beside_macros 0 4]"
verdict pin-layers [expr {![llength $bad_layers]}] "signal pins on $signal_layers, supply pins on $supply_pin_layer [lrange $bad_layers 0 4]"

# A pin over the row escapes south along its own track, so no supply strap on its layer that reaches the north edge
# of the row (within a halo of the macros' tops) may run within the layer's spacing of that track.
if {[llength $over_row]} {
    set reach [expr {[tcl::mathfunc::min {*}$tops] - [tcl::mathfunc::max {*}[lmap inst $macros {
        expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] yMax]}}]]}]
    set straps [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getDY] > [$sbox getDX] && [$sbox yMax] >= $reach} {
                    dict lappend straps [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }
    set blocked {}
    set strap_layers {}
    foreach bterm $over_pins {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [$shape getTechLayer]
                if {![dict exists $straps [$layer getName]]} {
                    continue
                }
                lappend strap_layers [$layer getName]
                set spacing [$layer getSpacing]
                foreach strap [dict get $straps [$layer getName]] {
                    lassign $strap x0 x1
                    if {[$shape xMax] + $spacing > $x0 && [$shape xMin] - $spacing < $x1} {
                        lappend blocked "[$bterm getName] at [format %.3f [um [$shape xMin]]]"
                        break
                    }
                }
            }
        }
    }
    verdict pin-straps [expr {![llength $blocked]}] [format "%d of %d pins over the row within spacing of a supply strap on %s %s" \
        [llength $blocked] [llength $over_pins] [expr {[llength $strap_layers] ? [lsort -unique $strap_layers] : "no strap layer"}] \
        [lrange $blocked 0 4]]
}

# ROUTING LAYERS
# Below the mesh only rails, narrow vertical straps and the short pieces of via stacks may carry supply.
set bad_supply {}
set mesh 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            set dx [um [$sbox getDX]]
            set dy [um [$sbox getDY]]
            if {$layer in $mesh_layers} {
                incr mesh
            } elseif {$layer in {M1 M2}} {
                if {$dx < $dy && $dy > $stack_piece} {
                    lappend bad_supply "$layer [format %.3fx%.3f $dx $dy]"
                }
            } elseif {max($dx, $dy) > $stack_piece && ($dx > $dy || $dx > $narrow_strap)} {
                lappend bad_supply "$layer [format %.3fx%.3f $dx $dy]"
            }
        }
    }
}
verdict supply-layers [expr {$mesh > 0 && ![llength $bad_supply]}] "$mesh mesh shapes on $mesh_layers, [llength $bad_supply] wide or horizontal shapes below [lrange $bad_supply 0 4]"

# Signal wires are read from the DEF text, since odb gives no plain list of a wire's layers.
set high_signal [dict create]
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets} {
        foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) +(\S+)} $line] {
            if {$layer ni $signal_layers} {
                dict incr high_signal $layer
            }
        }
    }
}
close $def
verdict signal-layers [expr {![dict size $high_signal]}] "signal wires only on $signal_layers [dict get $high_signal]"

# BRIDGE
# The AHB bridge and the registers sit in the band that the description names: wholly east of a column's east edge,
# or wholly west of its west edge.
if {$stage ne "floorplan"} {
    if {$bridge_column > [llength $columns]} {
        verdict bridge 0 "no macro column $bridge_column, [llength $columns] found"
    } else {
        lassign [column_box [lindex $columns $bridge_column-1]] west_edge south_edge east_edge
        set count 0
        set inside 0
        foreach inst $cells {
            foreach pattern $bridge_cells {
                if {[string match $pattern [$inst getName]]} {
                    incr count
                    set box [$inst getBBox]
                    if {$bridge_side eq "east" ? [$box xMin] >= $east_edge : [$box xMax] <= $west_edge} {
                        incr inside
                    }
                }
            }
        }
        set share [expr {$count ? 100.0 * $inside / $count : 0.0}]
        verdict bridge [expr {$share >= $bridge_share}] [format "%.1f%% of %d bridge and register cells %s of the %s" \
            $share $count $bridge_side $bridge_label]
    }
}

# TAPS
set taps [dict create]
foreach inst $cells {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set far 0
set reach [expr {round($tap_reach * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps [$box yMin]]} {
        set xs [lsort -integer [lmap x [dict get $taps [$box yMin]] {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]]
    }
    if {![llength $xs]} {
        incr far
        continue
    }
    set edges [concat [$box xMin] $xs [$box xMax]]
    set gap [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
    for {set k 1} {$k < [llength $xs]} {incr k} {
        set gap [expr {max($gap, ([lindex $xs $k] - [lindex $xs $k-1]) / 2)}]
    }
    if {$gap > $reach} {
        incr far
    }
}
verdict taps [expr {$far == 0}] "$far of [llength [$block getRows]] rows have a site farther than $tap_reach um from a tap in the row"

# SPARE CELLS
# Clusters of cells named spare_NN_ROLE. They are made after the first placement, so a floorplan has none. A
# cluster's centre is the middle of the box around its cells.
proc cut_span {spans first last} {
    set kept {}
    foreach span $spans {
        lassign $span start end
        if {$last < $start || $first > $end} {
            lappend kept $span
            continue
        }
        if {$start < $first} {
            lappend kept [list $start [expr {$first - 1}]]
        }
        if {$end > $last} {
            lappend kept [list [expr {$last + 1}] $end]
        }
    }
    return $kept
}

# Standard cells and macros of a DEF, read as text, for the utilization at the start of the flow.
proc start_areas {path} {
    global tap_cell
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    set spares 0
    set die ""
    set inside 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^DIEAREA\s+(.*\S)\s*;} $line -> die]} {
            continue
        }
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                close $handle
                error "$path: master $master_name is not in the libraries"
            }
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            if {[$master isBlock]} {
                set macros [expr {$macros + $area}]
            } elseif {$master_name ne $tap_cell} {
                set cells [expr {$cells + $area}]
                if {[string match spare_* $name]} {
                    incr spares
                }
            }
        }
    }
    close $handle
    return [list $cells $macros $spares $die]
}

set spare_flops {}
if {$spare_planned} {
    set clusters [dict create]
    foreach inst $cells {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number role]} {
            dict lappend clusters $number $inst
        }
    }
    set cluster_area 0.0
    dict for {role master_name} $spare_roles {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            plan_error "spare master $master_name is not in the libraries"
        }
        set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {![dict size $clusters] && $stage eq "floorplan"} {
        puts [format "INFO  spares         none at the floorplan stage, since they are made after the first placement; %d to %d clusters of the planned %d cells add %.0f to %.0f um2, %.2f to %.2f points of utilization" \
            $spare_least $spare_most [dict size $spare_roles] [expr {$spare_least * $cluster_area}] \
            [expr {$spare_most * $cluster_area}] [expr {100 * $spare_least * $cluster_area / $core_area}] \
            [expr {100 * $spare_most * $cluster_area / $core_area}]]
    } else {
        # CELLS AND UTILIZATION
        set spare_names [dict create]
        dict for {number members} $clusters {
            foreach inst $members {
                dict set spare_names [$inst getName] $number
            }
        }
        set placed 0
        set spare_count 0
        set spare_area 0.0
        set function_area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                continue
            }
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            incr placed
            if {[dict exists $spare_names [$inst getName]]} {
                incr spare_count
                set spare_area [expr {$spare_area + $area}]
            } else {
                set function_area [expr {$function_area + $area}]
            }
        }
        set count [dict size $clusters]
        puts [format "INFO  spare-cells    %d placed cells with the spares, %d without; %d spare cells in %d clusters (taps, fillers and decaps left out)" \
            $placed [expr {$placed - $spare_count}] $spare_count $count]
        puts [format "INFO  spare-util     utilization %.2f%% with the spares, %.2f%% without; the spares take %.1f um2, %.2f points" \
            [expr {100 * ($function_area + $spare_area + $macro_area) / $core_area}] \
            [expr {100 * ($function_area + $macro_area) / $core_area}] $spare_area [expr {100 * $spare_area / $core_area}]]

        # The function's cells at the floorplan stage must stay in the utilization window; the spares come on top.
        set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : ""}]
        if {$start_def eq ""} {
            puts "INFO  start-util     not measured, since CHECK_START_DEF names no floorplan DEF"
        } elseif {![file isfile $start_def] || [file size $start_def] == 0} {
            verdict start-util 0 "floorplan DEF $start_def missing or empty"
        } else {
            lassign [start_areas $start_def] start_cells start_macros start_spares start_die
            set die_text "( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] )"
            set start [expr {100 * ($start_cells + $start_macros) / $core_area}]
            set ok [expr {abs($start - $target_utilization) <= $utilization_tolerance && $start_spares == 0 && $start_die eq $die_text}]
            set text [format "%.2f%% without the spares (window %.1f +/- %.1f), %.2f%% with them, from %s" $start \
                $target_utilization $utilization_tolerance [expr {$start + 100 * $spare_area / $core_area}] [file tail $start_def]]
            if {$start_spares} {
                append text "; it holds $start_spares spare cells"
            }
            if {$start_die ne $die_text} {
                append text "; its die is $start_die"
            }
            verdict start-util $ok $text
        }

        # COUNT
        verdict spare-count [expr {$count >= $spare_least && $count <= $spare_most}] \
            "$count clusters, planned $spare_least to $spare_most"

        # MIX
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set bad_mix {}
        set boxes [dict create]
        dict for {number members} $clusters {
            set problems {}
            set seen_roles [dict create]
            set ys {}
            set box {}
            foreach inst $members {
                regexp {^spare_\d+_(\w+)$} [$inst getName] -> role
                set master_name [[$inst getMaster] getName]
                if {![dict exists $spare_roles $role]} {
                    lappend problems "unplanned $role"
                } elseif {[dict get $spare_roles $role] ne $master_name} {
                    lappend problems "$role is $master_name"
                }
                if {[dict exists $seen_roles $role]} {
                    lappend problems "$role twice"
                }
                dict set seen_roles $role 1
                if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                    lappend problems "$role [string tolower [$inst getPlacementStatus]]"
                }
                if {[$inst findITerm SI] ne "NULL"} {
                    lappend spare_flops $inst
                }
                set cell [$inst getBBox]
                lappend ys [$cell yMin]
                if {![llength $box]} {
                    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
                } else {
                    lassign $box x0 y0 x1 y1
                    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
                }
            }
            foreach role [dict keys $spare_roles] {
                if {![dict exists $seen_roles $role]} {
                    lappend problems "no $role"
                }
            }
            set ys [lsort -integer -unique $ys]
            if {[llength $ys] != 2 || [lindex $ys 1] - [lindex $ys 0] != $row_height} {
                lappend problems "cells on [llength $ys] rows"
            }
            dict set boxes $number $box
            if {[llength $problems]} {
                lappend bad_mix "spare_$number: [join $problems {, }]"
            }
        }
        verdict spare-mix [expr {$count > 0 && ![llength $bad_mix]}] \
            "[expr {$count - [llength $bad_mix]}] of $count clusters hold the planned [dict size $spare_roles] cells, one of each role, fixed, in two rows [lrange $bad_mix 0 4]"

        # PLACES
        set channels {}
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set edge_band [expr {round($spare_edge * $dbu)}]
        set nearest_edge ""
        set bad_places {}
        set centres {}
        dict for {number box} $boxes {
            lassign $box x0 y0 x1 y1
            set margin [expr {min($x0 - [$die xMin], $y0 - [$die yMin], [$die xMax] - $x1, [$die yMax] - $y1)}]
            set nearest_edge [expr {$nearest_edge eq "" ? $margin : min($nearest_edge, $margin)}]
            if {$margin < $edge_band} {
                lappend bad_places [format "spare_%s %.3f um from an edge" $number [um $margin]]
            }
            if {"channels" in $spare_clear} {
                foreach zone $channels {
                    if {[overlaps $box $zone]} {
                        lappend bad_places "spare_$number in a channel"
                    }
                }
            }
            lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $number]
        }
        set text [expr {"channels" in $spare_clear ? "clear of the [llength $channels] channels and " : ""}]
        verdict spare-place [expr {$count > 0 && ![llength $bad_places]}] [format "%d clusters %sat least %.1f um from the die's edges (nearest %s um) %s" \
            $count $text $spare_edge [expr {$nearest_edge eq "" ? "none" : [format %.3f [um $nearest_edge]]}] [lrange $bad_places 0 4]]

        # REACH
        # Every site of every row is measured at its centre, less the sites whose centre lies in a channel. Along a
        # row the distance to the nearest centre, between two centres that follow each other in x, is the lower of
        # a rising and a falling line, so only the sites beside that peak and at the ends of a stretch can be the
        # farthest.
        set centres [lsort -real -index 0 $centres]
        set last [expr {[llength $centres] - 1}]
        set worst -1.0
        set worst_site {}
        set sites 0
        if {[llength $centres]} {
            foreach row [$block getRows] {
                set site [$row getSite]
                lassign [$row getOrigin] origin_x origin_y
                set step [$row getSpacing]
                set y [expr {$origin_y + [$site getHeight] / 2.0}]
                set first [expr {$origin_x + [$site getWidth] / 2.0}]
                set spans [list [list 0 [expr {[$row getSiteCount] - 1}]]]
                foreach zone $channels {
                    lassign $zone bx0 by0 bx1 by1
                    if {$y >= $by0 && $y < $by1} {
                        set spans [cut_span $spans [expr {int(ceil(($bx0 - $first) / $step))}] \
                            [expr {int(ceil(($bx1 - $first) / $step)) - 1}]]
                    }
                }
                if {![llength $spans]} {
                    continue
                }

                # Least of dy - x over the centres up to each one, and of dy + x from each one on.
                set xs {}
                set rising {}
                set least 1e18
                foreach centre $centres {
                    lassign $centre cx cy
                    lappend xs $cx
                    set least [expr {min($least, abs($y - $cy) - $cx)}]
                    lappend rising $least
                }
                set falling [lrepeat [llength $centres] 0.0]
                set least 1e18
                for {set j $last} {$j >= 0} {incr j -1} {
                    lassign [lindex $centres $j] cx cy
                    set least [expr {min($least, abs($y - $cy) + $cx)}]
                    lset falling $j $least
                }

                foreach span $spans {
                    lassign $span k0 k1
                    incr sites [expr {$k1 - $k0 + 1}]
                    set a [expr {$first + $k0 * $step}]
                    set b [expr {$first + $k1 * $step}]
                    for {set g -1} {$g <= $last} {incr g} {
                        set lo [expr {$g < 0 ? $a : max($a, [lindex $xs $g])}]
                        set hi [expr {$g == $last ? $b : min($b, [lindex $xs $g+1])}]
                        if {$lo > $hi} {
                            continue
                        }
                        if {$g < 0} {
                            set peak $lo
                        } elseif {$g == $last} {
                            set peak $hi
                        } else {
                            set peak [expr {min($hi, max($lo, ([lindex $falling $g+1] - [lindex $rising $g]) / 2.0))}]
                        }
                        set k [expr {int(floor(($peak - $first) / $step))}]
                        foreach kk [list $k [expr {$k + 1}]] {
                            set x [expr {$first + $kk * $step}]
                            if {$kk < $k0 || $kk > $k1 || $x < $lo || $x > $hi} {
                                continue
                            }
                            set distance 1e18
                            if {$g >= 0} {
                                set distance [expr {$x + [lindex $rising $g]}]
                            }
                            if {$g < $last} {
                                set distance [expr {min($distance, [lindex $falling $g+1] - $x)}]
                            }
                            if {$distance > $worst} {
                                set worst $distance
                                set worst_site [list $x $y]
                            }
                        }
                    }
                }
            }
        }
        if {$worst < 0} {
            verdict spare-reach 0 "no cluster or no logic site to measure"
        } else {
            lassign $worst_site x y
            set closest ""
            foreach centre $centres {
                lassign $centre cx cy number
                if {abs(abs($x - $cx) + abs($y - $cy) - $worst) < 0.5} {
                    set closest spare_$number
                }
            }
            verdict spare-reach [expr {[um $worst] <= $spare_reach + 1e-6}] [format "largest distance from a logic site to a cluster centre %.3f um, limit %.1f um, at %.3f, %.3f, nearest %s; %d sites, each at its centre, channels left out" \
                [um $worst] $spare_reach [um $x] [um $y] $closest $sites]
        }

        # TIES
        # Every input of a spare cell on its own cluster's tie net, every output open but the ties' own, and the tie
        # nets reaching nothing outside their cluster.
        if {$spare_tied} {
            set inputs 0
            set tied 0
            set open 0
            set ties 0
            set bad_ties {}
            dict for {number members} $clusters {
                set own [list spare_${number}_lo spare_${number}_hi]
                foreach inst $members {
                    set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
                    set tie [expr {![llength [lmap iterm $pins {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
                    foreach iterm $pins {
                        set net [$iterm getNet]
                        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
                        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                        if {[$iterm isInputSignal]} {
                            incr inputs
                            if {$net_name in $own} {
                                incr tied
                            } else {
                                lappend bad_ties "$pin on [expr {$net_name eq "" ? "no net" : $net_name}]"
                            }
                        } elseif {$net_name eq ""} {
                            if {$tie} {
                                lappend bad_ties "$pin drives no tie net"
                            } else {
                                incr open
                            }
                        } elseif {$tie && $net_name in $own} {
                            incr ties
                        } else {
                            lappend bad_ties "$pin drives $net_name"
                        }
                    }
                }
                foreach net_name $own {
                    set net [$block findNet $net_name]
                    if {$net eq "NULL"} {
                        lappend bad_ties "no net $net_name"
                        continue
                    }
                    foreach iterm [$net getITerms] {
                        if {![string match spare_${number}_* [[$iterm getInst] getName]]} {
                            lappend bad_ties "$net_name reaches [[$iterm getInst] getName]"
                        }
                    }
                    foreach bterm [$net getBTerms] {
                        lappend bad_ties "$net_name reaches port [$bterm getName]"
                    }
                }
            }
            verdict spare-ties [expr {$count > 0 && ![llength $bad_ties]}] \
                "$tied of $inputs inputs on their own cluster's tie nets, $open outputs open, $ties tie outputs on their own nets, [llength $bad_ties] pins otherwise [lrange $bad_ties 0 4]"
        } else {
            puts "INFO  spare-ties     not judged, since the description has no spare_tied rule"
        }
    }
}

# SCAN CHAINS
# Chains are traced from scan_in[k] through SI pins to scan_out[k], and each flop's clock back through
# repeaters and clock gates to its port.
proc clock_root {iterm} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] || [[$pin getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# The next SI pin or scan output behind a flop's output, through repeaters that repair may have added.
proc next_in_chain {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list [$iterm getInst] ""]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    return [list "" [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
                set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
                if {[$iterm isInputSignal] && [llength $inputs] == 1 && [llength $outputs] == 1
                    && [$inst findITerm SI] eq "NULL" && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend further [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $further
    }
    return {"" ""}
}

set scan_flops {}
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
    }
}
if {$stage eq "floorplan" && ![llength $scan_flops]} {
    puts "INFO  scan-chains    no scan flops yet"
} else {
    set seen [dict create]
    set domains_of_chain {}
    set problems {}
    set lengths {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set port [$block findBTerm "scan_in\[$k\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$k\] drives nothing"
            lappend lengths 0
            continue
        }
        set net [$port getNet]
        set chain {}
        while 1 {
            lassign [next_in_chain $net] next out_port
            if {$next eq ""} {
                if {$out_port eq ""} {
                    lappend problems "chain $k stops after [llength $chain] flops"
                }
                break
            }
            if {[dict exists $seen $next]} {
                lappend problems "chain $k meets [$next getName] twice"
                break
            }
            dict set seen $next $k
            lappend chain $next
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $k: [$next getName] drives nothing"
                break
            }
        }
        if {$out_port ne "" && $out_port ne "scan_out\[$k\]"} {
            lappend problems "chain $k ends on $out_port"
        }
        if {[llength $chain]} {
            set end [[lindex $chain end] getName]
            foreach pattern $not_last {
                if {[string match $pattern $end]} {
                    lappend problems "chain $k ends on synchronizer stage $end"
                }
            }
        }
        set domains [lsort -unique [lmap inst $chain {clock_root [$inst findITerm CLK]}]]
        lappend domains_of_chain $domains
        lappend lengths [llength $chain]
        if {[llength $domains] > 1} {
            lappend problems "chain $k mixes $domains"
        }
    }
    # A spare flop off the chains has its scan pins tied until a metal change uses it.
    set spare_off [dict create]
    foreach inst $spare_flops {
        if {![dict exists $seen $inst]} {
            dict set spare_off $inst 1
        }
    }
    if {$spare_planned} {
        puts "INFO  spare-flops    [dict size $spare_off] of [llength $spare_flops] spare flops off the chains, as planned: spare flops, scan input and enable tied low until a metal change uses them"
    }
    set missing [expr {[llength $scan_flops] - [dict size $spare_off] - [dict size $seen]}]
    set separate_chains 0
    for {set k 0} {$k < [llength $domains_of_chain]} {incr k} {
        if {$separate_clock in [lindex $domains_of_chain $k]} {
            incr separate_chains
        }
    }
    verdict scan-chains [expr {![llength $problems] && $missing == 0}] \
        "lengths $lengths, [expr {[llength $scan_flops] - [dict size $spare_off]}] scan flops, $missing off every chain [lrange $problems 0 4]"
    verdict scan-domains [expr {$separate_chains == 1}] "domains by chain: [lmap d $domains_of_chain {expr {$d eq "" ? "-" : $d}}]"

    set enable_pins 0
    foreach inst $cells {
        if {[$inst findITerm SE] ne "NULL" && ![dict exists $spare_off $inst]} {
            incr enable_pins
        }
    }
    set reached 0
    set repeaters 0
    set widest 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set widest [expr {max($widest, [llength $loads])}]
            foreach iterm $loads {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SE"} {
                    incr reached
                } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                    incr repeaters
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    verdict scan-enable [expr {$reached == $enable_pins && $repeaters > 0}] \
        "scan_en reaches $reached of $enable_pins SE pins through $repeaters buffers, largest fanout $widest"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]

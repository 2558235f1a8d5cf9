source flow/settings.tcl
source flow/r11_settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/7_2_place.odb
source flow/r11_edit.tcl
source flow/routed_setup.tcl

# NETS TO ROUTE
set unrouted {}
foreach net [$block getNets] {
    if {[is_signal $net] && ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted $net
    }
}

# PARASITICS
# Held nets keep release 1.0's extracted values, and the nets without a wire get the placement estimate. SPEF
# escapes dots and brackets, so names are compared without backslashes.
proc plain_name {name} {
    string map {\\ ""} $name
}

proc write_held_spef {source target nets} {
    set skip {}
    foreach net $nets {
        dict set skip [plain_name [$net getName]] 1
    }
    set names {}
    set in [open $source]
    set out [open $target w]
    set keep 1
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set name [lindex [split $line " "] 1]
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set keep [expr {![dict exists $skip [plain_name $name]]}]
            incr dropped [expr {!$keep}]
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        }
        if {$keep} {
            puts $out $line
        }
        if {[string match {\*END*} $line]} {
            set keep 1
        }
    }
    close $in
    close $out
    return $dropped
}

set held_spef $results_dir/7_3_held.spef
proc time_placed {} {
    global corners held_spef
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $held_spef
    }
}
set dropped [write_held_spef $release_dir/final.spef $held_spef $unrouted]
puts "hold: [llength $unrouted] nets without a wire, $dropped of them dropped from release 1.0's parasitics"
time_placed

# ENDPOINTS
# Register data pins on a net without a wire (new flops, rewired scan inputs, registers whose logic the patch
# changed), and those of every register on a clock leaf net that gained a sink. SE is left out: scan_en is held in
# both modes' sign-off, so no path ends there.
set endpoints {}
proc add_register_pins {inst} {
    global endpoints
    if {![is_register $inst]} {
        return
    }
    foreach pin {D SI} {
        dict set endpoints [$inst findITerm $pin] 1
    }
}
foreach net $unrouted {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$net getSigType] eq "CLOCK"} {
            add_register_pins $inst
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
            dict set endpoints $iterm 1
        }
    }
}
set endpoints [dict keys $endpoints]
puts "hold: [llength $endpoints] endpoints in scope"

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack {iterm side scene} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -to [sta::db_to_sta_pin $iterm] -group_path_count 1]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "inf"}
}

set before {}
foreach iterm $endpoints {
    dict set before $iterm [list [slack $iterm min fast] [slack $iterm max slow]]
}

# REPAIR
# Each endpoint under the margin gets delay cells in front of its pin, one at a time, placed in fill beside the
# register. repair_timing can't be held to these endpoints, and would pad the whole design.
unset_dont_use $hold_cells
index_fill
index_wires
set removed_fill {}
set hold_buffers {}
set most_per_endpoint 4
foreach iterm $endpoints {
    for {set count 0} {$count < $most_per_endpoint} {incr count} {
        set hold [slack $iterm min fast]
        if {$hold eq "inf" || $hold >= $eco_hold_margin} {
            break
        }
        set cell [expr {$eco_hold_margin - $hold > 12 ? [lindex $hold_cells 1] : [lindex $hold_cells 0]}]
        set old [$iterm getNet]
        lassign [centre [$iterm getInst]] x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -buffer_name eco_hold -net_name eco_hold_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        set inst [$block findInst [get_full_name $buffer]]
        unroute $old
        odb::dbStringProperty_create $inst eco_added hold
        place_in_fill $inst $x $y
        lappend hold_buffers $inst
        time_placed
        puts [format "hold: %-55s %7.1f ps, %s added" [pin_name $iterm] $hold $cell]
    }
}
set_dont_use $hold_cells
global_connect

# FILL
set fill_before [llength [$block getInsts]]
filler_placement -prefix ${eco_fill_prefix}HOLD_ $fill_cells
global_connect
puts "hold: [llength $hold_buffers] delay cells, [llength $removed_fill] fill cells removed,\
    [expr {[llength [$block getInsts]] - $fill_before}] placed"
set out [open $results_dir/7_3_removed_fill.txt w]
puts $out [join $removed_fill \n]
close $out

# REPORT
set out [open $results_dir/7_3_hold.rpt w]
puts $out "Endpoints of the ECO, hold at FF and setup at SS in ps, placement estimate on the nets without a wire"
puts $out [format "%-70s %9s %9s %9s %9s" endpoint "hold" "after" "setup" "after"]
foreach iterm $endpoints {
    lassign [dict get $before $iterm] hold setup
    puts $out [format "%-70s %9.1f %9.1f %9.1f %9.1f" [pin_name $iterm] $hold [slack $iterm min fast] $setup \
        [slack $iterm max slow]]
}
close $out
set out [open $results_dir/eco_endpoints.txt w]
puts $out [join [lmap iterm $endpoints {pin_name $iterm}] \n]
close $out

write_db $results_dir/7_3_hold.odb
write_def $results_dir/7_3_hold.def

# NEW CELLS
# Written here, since the routed database is read back from DEF and keeps no marks. Fill goes into a list of its
# own, as sign-off does not count it.
set cells [open $results_dir/eco_cells.txt w]
set fill [open $results_dir/eco_fill.txt w]
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst eco_added] ne "NULL"} {
        puts $cells [$inst getName]
    } elseif {[string match $eco_fill_prefix* [$inst getName]]} {
        puts $fill [$inst getName]
    }
}
close $cells
close $fill

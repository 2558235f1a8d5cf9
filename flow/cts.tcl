source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/3_place.odb
read_sdc $func_sdc
if {$scan_enable_free} {
    # The functional SDC holds scan_en at 0. Freed, it lets the flow time and repair the shift paths (QN to SI) as well.
    unset_case_analysis [get_ports $scan_enable_port]
}
source $platform_dir/setRC.tcl
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# NET NAMES
# SPEF readers take NAME:N for a pin of the instance NAME, so a net named like an instance loses its parasitics.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# PORT BUFFERS
# A port that meets any cell but a buffer or inverter gets a buffer of its own beside its pin. These buffers, and
# the buffers and inverters that already stand alone at a port, are kept through repair, which would otherwise
# take some out again.
set port_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers {}
set port_drivers {}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        foreach iterm [$net getITerms] {
            lappend port_drivers [[$iterm getInst] getName]
        }
        continue
    }
    set count [llength $port_buffers]
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$count"]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "port_net_$count"]
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            set buffer_in $pin
        } elseif {[$pin isOutputSignal]} {
            set buffer_out $pin
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        $buffer_in connect $net
        $buffer_out connect $inner
    } else {
        # The port keeps its net's name, and the logic moves to the new net.
        set name [$net getName]
        $net rename "port_net_${count}_in"
        $inner rename $name
        $bterm disconnect
        $bterm connect $inner
        $buffer_in connect $net
        $buffer_out connect $inner
    }
    lappend port_buffers "port_buffer_$count"
}
puts "port buffers: [llength $port_buffers] added, [llength $port_drivers] kept"
if {[llength $port_drivers]} {
    set_dont_touch [get_cells $port_drivers]
}
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
    detailed_placement
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers. Their clock pins
# are taken off before the tree and hung on the register tree after it.
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "clk"} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "sram clock pins off the tree: [llength $sram_clock_pins]"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# SRAM CLOCK PINS ON THE REGISTER TREE
# The clock pins sit at the north end of the macros, 50 to 140 um from the nearest ungated tree nets. Each pin gets a
# chain of buffers spread evenly from the nearest pin of such a net to the macro. Of the nets early enough for a
# chain of that length, the nearest are tried (the least late where none is early enough), and net and chain
# length are chosen so that the macro is clocked at the registers' mean arrival at the slow corner, less a small
# lead that eases hold at the macro inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising clock arrival at [get_full_name $pin]"
}

proc location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the tree reached from the root through buffers and inverters alone.
proc free_tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Builds a chain of buffers from net to the macro pin, the first at from and the others evenly towards to.
proc build_chain {iterm net from to stages} {
    global block dbu sram_clock_buffer
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    set cells {}
    set input $net
    for {set k 0} {$k < $stages} {incr k} {
        set name "sram_clkbuf_[[$iterm getInst] getId]_$k"
        set cell [odb::dbInst_create $block $master $name]
        set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $k / double($stages))}]
        set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $k / double($stages))}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block "sram_clk_[[$iterm getInst] getId]_$k"]
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $input
            } elseif {[$pin isOutputSignal]} {
                $pin connect $output
            }
        }
        lappend cells $cell
        set input $output
    }
    $iterm connect $input
    return $cells
}

proc drop_chain {iterm cells} {
    $iterm disconnect
    foreach cell $cells {
        set nets {}
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal]} {
                lappend nets [$pin getNet]
            }
        }
        odb::dbInst_destroy $cell
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}

proc chain_arrival {iterm pin_name net from to stages} {
    set cells [build_chain $iterm $net $from $to $stages]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin_name]]
    drop_chain $iterm $cells
    return $arrival
}

foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set clock ""
    foreach candidate [all_clocks] {
        if {[get_full_name [get_property $candidate sources]] eq $root_name} {
            set clock $candidate
        }
    }
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend arrivals [clock_arrival $pin]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]

    set macro [$iterm getInst]
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set to [location $iterm]
    # The port's own net stays as the tree builder left it, since loads there would delay the whole tree.
    set ranked {}
    foreach net [lrange [free_tree_nets $root] 1 end] {
        set nearest ""
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[string match sram_clkbuf_* [[$pin getInst] getName]] || [$master isBlock]
                || !([$pin isOutputSignal] || [regexp {^(BUF|INV)} [$master getName]])} {
                continue
            }
            set from [location $pin]
            set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net $from $pin]
            }
        }
        if {$nearest ne ""} {
            set reach [expr {$target - [clock_arrival [get_pins [[lindex $nearest 3] getName]]]}]
            set late [expr {max(0, $sram_clock_reserve + [lindex $nearest 0] / double($dbu) * $sram_clock_delay - $reach)}]
            lappend ranked [list [expr {round($late)}] {*}[lrange $nearest 0 2]]
        }
    }
    set ranked [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lrange $item 1 end}]
    set ranked [lrange $ranked 0 [expr {$sram_clock_candidates - 1}]]

    # Two chain lengths tell the delay of a stage, and a third checks the length that should meet the target.
    set best ""
    foreach item $ranked {
        lassign $item distance net from
        set fewest [expr {max(1, int(ceil($distance / double($dbu) / $sram_clock_span)))}]
        set first [chain_arrival $iterm $pin_name $net $from $to $fewest]
        set second [chain_arrival $iterm $pin_name $net $from $to [expr {$fewest + 1}]]
        set stage [expr {max(1.0, $second - $first)}]
        set stages [expr {max($fewest, $fewest + round(($target - $first) / $stage))}]
        set arrival [chain_arrival $iterm $pin_name $net $from $to $stages]
        foreach {count time} [list $fewest $first [expr {$fewest + 1}] $second $stages $arrival] {
            if {$best eq "" || abs($time - $target) < [lindex $best 0]} {
                set best [list [expr {abs($time - $target)}] $net $from $count $distance]
            }
        }
    }
    lassign $best error net from stages distance
    build_chain $iterm $net $from $to $stages
    estimate_parasitics -placement
    puts [format "sram clock %s: %d buffers from %s, %.1f um away, at %.1f ps for a target of %.1f ps" $pin_name \
        $stages [$net getName] [expr {$distance / double($dbu)}] [clock_arrival [get_pins $pin_name]] $target]
}

# BUDGETS FROM THE MEAN ARRIVAL
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $func_sdc
if {$scan_enable_free} {
    unset_case_analysis [get_ports $scan_enable_port]
}
set_propagated_clock [all_clocks]
stage_report $results_dir/4_cts_tree.rpt "after the tree, before repair, estimated wires"

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_report $results_dir/4_cts.rpt "after the tree and repair, estimated wires"

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def

source flow/settings.tcl
source flow/r11_settings.tcl
source flow/read_corners.tcl

read_db $results_dir/7_1_patch.odb
source flow/r11_edit.tcl

# NEW CELLS
set new_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend new_cells $inst
    }
}
puts "place: [llength $new_cells] new cells"

# CLOCK GATE SINKS
# The registers under a clock gate, through its tree of clock buffers.
proc gate_sinks {gate} {
    global block
    set sinks {}
    set queue [list [[[$block findInst $gate] findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[$inst isPlaced] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $inst
                }
            } elseif {[$inst findITerm Y] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

proc flop_gate {inst} {
    set property [odb::dbStringProperty_find $inst eco_gate]
    expr {$property eq "NULL" ? "" : [$property getValue]}
}

# TARGETS
# A new cell is pulled to the cells it connects to, and a new flop also to the centre of its gate's registers.
# New cells start at the centre of what they reach and move to the mean of their neighbours over a few rounds,
# so that chains of new cells settle between their ends.
set anchors {}
foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_signal $net] || [llength [$net getITerms]] > $eco_fanout_limit} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[$neighbour isPlaced]} {
                lappend points [centre $neighbour]
            } else {
                lappend points $neighbour
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set gate [flop_gate $inst]
    if {$gate ne ""} {
        set sinks [gate_sinks $gate]
        set xs [lmap sink $sinks {lindex [centre $sink] 0}]
        set ys [lmap sink $sinks {lindex [centre $sink] 1}]
        lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $sinks]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $sinks]}]]
    }
    dict set anchors $inst $points
}

proc mean_point {points positions} {
    set x 0.0
    set y 0.0
    set count 0
    foreach point $points {
        if {[llength $point] == 1} {
            if {![dict exists $positions $point]} {
                continue
            }
            set point [dict get $positions $point]
        }
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
    }
    expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}
}

set positions {}
for {set round 0} {$round < 20} {incr round} {
    set next $positions
    foreach inst $new_cells {
        set point [mean_point [dict get $anchors $inst] $positions]
        if {$point ne ""} {
            dict set next $inst $point
        }
    }
    set positions $next
}
foreach inst $new_cells {
    if {![dict exists $positions $inst]} {
        error "place: [$inst getName] connects to no placed cell"
    }
}

# SITES
set removed_fill {}
index_fill
index_wires
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    lassign [dict get $positions $inst] x y
    set distance [place_in_fill $inst [expr {round($x)}] [expr {round($y)}]]
    puts [format "place: %-45s %-22s at %8.3f %8.3f, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] $distance]
}

# CLOCK AND SCAN ENABLE
# Each new flop takes the leaf net of its gate's tree that clocks the nearest register, and that register's
# scan enable. The same register is its neighbour on the scan chain.
set neighbours {}
foreach inst $new_cells {
    set gate [flop_gate $inst]
    if {$gate eq ""} {
        continue
    }
    lassign [centre $inst] x y
    set nearest ""
    foreach sink [gate_sinks $gate] {
        if {$sink eq $inst} {
            continue
        }
        lassign [centre $sink] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sink
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "place: $gate clocks no placed register"
    }
    reconnect [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
    reconnect [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    dict set neighbours $inst $nearest
    puts [format "clock: %-45s on %-28s after %s, %.1f um" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# SCAN
# A new flop goes into the chain right after its neighbour: it takes the neighbour's link to the next cell, hold
# buffers included, and drives that cell itself. SDFH has only QN, so the chain's inversion count changes.
dict for {inst neighbour} $neighbours {
    set output [[$neighbour findITerm QN] getNet]
    if {$output eq "NULL"} {
        error "scan: [$neighbour getName] is on no chain"
    }
    set next [scan_next $output]
    if {$next eq ""} {
        error "scan: no chain after [$neighbour getName]"
    }
    lassign $next kind term
    set link [$term getNet]

    set own [[$inst findITerm QN] getNet]
    if {$own eq "NULL"} {
        set own [odb::dbNet_create $block "[$inst getName]__scan_q"]
        reconnect [$inst findITerm QN] $own
    }
    reconnect [$inst findITerm SI] $link
    if {$kind eq "flop"} {
        reconnect $term $own
    } else {
        unroute $link
        unroute $own
        $term disconnect
        $term connect $own
    }
}

# FILL
set fill_before [llength [$block getInsts]]
filler_placement -prefix ${eco_fill_prefix}PLACE_ $fill_cells
global_connect
puts "place: [llength $removed_fill] fill cells removed, [expr {[llength [$block getInsts]] - $fill_before}] placed"
set out [open $results_dir/7_2_removed_fill.txt w]
puts $out [join $removed_fill \n]
close $out

# CHAINS
# Traced from each scan input, so that the list shows the chains as they are wired.
set release_domains {}
set in [open $release_dir/scan_chains.txt]
while {[gets $in line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> index domain]} {
        dict set release_domains $index $domain
    }
}
close $in

set out [open $results_dir/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set net [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_next $net]
        if {$next eq ""} {
            error "scan: chain $k breaks after [expr {[llength $flops] ? [[lindex $flops end] getName] : {its input}}]"
        }
        lassign $next kind term
        if {$kind eq "port"} {
            break
        }
        set flop [$term getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    puts $out [format "chain %d %-8s %5d flops  first %s  last %s" $k [dict get $release_domains $k] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $out

write_db $results_dir/7_2_place.odb

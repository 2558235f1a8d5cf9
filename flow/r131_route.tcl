source flow/settings.tcl
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/r13/flow"}]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
set_thread_count $thread_count

# A scratch copy of the change, read from the DEF that takes the routed wiring back.
read_def $results_dir/8_1_patch.def
set block [ord::get_db_block]

# NETS TO ROUTE
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $net
    }
}

# HELD NETS
# The router moves the wires of routed neighbours, clock trunks too, whatever their wire type or dont_touch. A
# special net's wires it keeps, so each held net becomes special here, with its shapes as special wires. Only the
# nets of this session are routed, and only their wiring goes back into the ECO's DEF.
# A special wire has no non-default rule, so the wires of a held net with one (the clock trunks) are drawn wider by
# the rule's extra spacing. The widened copies stay in this session.
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            set grow [extra_spacing $net $layer]
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "route: $held nets held as special wiring ($boxes shapes), [llength $routed] nets to route"

# ROUTE
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
global_route
detailed_route -output_drc $results_dir/8_2_route_drc.rpt -verbose 1

# The widened trunks leave violations between held nets in this session only. Those that touch a routed net are
# real, and stop the run.
set names {}
foreach net $routed {
    dict set names [$net getName] 1
}
set in [open $results_dir/8_2_route_drc.rpt]
set faults 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [split $sources] {
            if {[string match net:* $source] && [dict exists $names [string range $source 4 end]]} {
                incr faults
                break
            }
        }
    }
}
close $in
puts "route: $faults violations on the routed nets"
if {$faults} {
    error "route: $faults violations on the routed nets, see $results_dir/8_2_route_drc.rpt"
}

set out [open $results_dir/eco_nets.txt w]
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        error "route: [$net getName] has no wire"
    }
    puts $out [$net getName]
}
close $out
write_def $results_dir/8_2_scratch.def

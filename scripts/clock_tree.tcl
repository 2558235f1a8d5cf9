source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

# LIBRARIES OF ONE CORNER
# One corner a session, so that no clock arrival mixes the corners. The release's own settings, where the make
# target names them, add the libraries of its other flavors.
set corner $::env(OWN_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_def $::env(OWN_DEF)
source scripts/own_libraries.tcl
report_cells_without_liberty

# CLOCKS AND PARASITICS
# Derates are taken off, so that the figures are nominal delays of the corner.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
    puts "RESULT parasitics extracted"
} else {
    source $platform_dir/setRC.tcl
    dict for {layer resistance} $mesh_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "RESULT parasitics estimated"
}

# UTILIZATION
# Standard cells with taps, and macros, over the core. Fillers and decaps are left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "RESULT core_area %.2f" $core_area]
puts [format "RESULT cell_area %.2f" $cell_area]
puts [format "RESULT macro_area %.2f" $macro_area]

# SINKS
# Register clock pins of flops and macros. A clock gate's clock pin is part of the tree, not a sink.
set gate_masters {ICG*}
foreach clock {core_clk fab_clk} {
    set origin [get_property [sta::find_pin $clock] arrival_max_rise]
    if {$origin eq "" || $origin eq "INF" || $origin eq "-INF"} {
        set origin 0.0
    }
    puts "RESULT source $clock $origin"
}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set ref [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set gate 0
    foreach pattern $gate_masters {
        if {[string match $pattern $ref]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set kind [expr {$ref in $macro_masters ? "macro" : "flop"}]
    puts "SINK [get_full_name $pin] $kind [join $clocks ,] [get_property $pin arrival_max_rise]"
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        puts "SPARE [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]"
    }
}
puts "RESULT done 1"

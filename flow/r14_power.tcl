source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl
source flow/vt_recovery.tcl

read_db $results_dir/4_cts.odb
source flow/routed_setup.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
stage_report $results_dir/4_1_power_before.rpt "after the tree, before power recovery, estimated wires"

# KEPT AS THEY ARE
# Spare flops are left free for the tree builder; here they are held like the other spares. Every driver of a clock
# net is held too, so that the tree stays as built.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            lappend held [$iterm getInst]
        }
    }
}
set held [lsort -unique $held]
foreach inst $held {
    $inst setDoNotTouch 1
}

# SIZING
repair_timing -recover_power 100 -setup_margin $power_setup_margin -skip_vt_swap
detailed_placement
estimate_parasitics -placement
puts [format "after sizing: worst setup %.1f ps" [vt_worst_setup]]

# THRESHOLD VOLTAGE
vt_recover $power_setup_margin $power_vt_thresholds

# HOLD AT THE FAST CORNER
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setDoNotTouch 0
}

estimate_parasitics -placement
stage_report $results_dir/4_1_power.rpt "after power recovery, estimated wires"
write_db $results_dir/4_1_power.odb

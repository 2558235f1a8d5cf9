source flow/settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl
source flow/recovery.tcl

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

# SIZING AND THRESHOLD VOLTAGE
# In the order that the settings give. A smaller drive can break a slew limit, so slew and capacitance are repaired
# after sizing. The router's own power recovery (repair_timing -recover_power) resized no cell on this layout.
foreach kind $power_recovery {
    recover $kind $power_setup_margin $power_thresholds
    if {$kind eq "size"} {
        repair_design
        detailed_placement
        estimate_parasitics -placement
    }
}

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

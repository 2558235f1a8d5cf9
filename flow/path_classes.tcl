source flow/settings.tcl
source flow/read_corners.tcl

# DATABASE
# Before the tree the clocks are ideal and the budgets count from the clock port. From the tree on they are
# propagated, and routed stages read their extracted parasitics.
set stage $::env(CLASS_STAGE)
set out_file $::env(CLASS_FILE)
read_db $results_dir/$stage.odb
source $platform_dir/setRC.tcl
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set spef $results_dir/$stage.spef
set tree [expr {![string match 2_* $stage] && ![string match 3_* $stage]}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CLASSES
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fab_clk]
set intake_valid [get_ports in_valid]
set intake_other [get_ports -filter "direction == input && name != in_valid" in_*]
set classes [list \
    "core, register to register" [list -from $core_registers -to $core_registers] \
    "intake handshake (in_valid)" [list -from $intake_valid] \
    "in_valid into clock-gate enables" [list -from $intake_valid -to $gate_enables] \
    "intake inputs, other" [list -from $intake_other] \
    "intake outputs" [list -to [get_ports -filter "direction == output" in_*]] \
    "raster credit inputs" [list -from [get_ports -filter "direction == input" rast_*]] \
    "raster outputs" [list -to [get_ports -filter "direction == output" rast_*]] \
    "clip inputs" [list -from [get_ports -filter "direction == input" clip_*]] \
    "clip outputs" [list -to [get_ports -filter "direction == output" clip_*]] \
    "SRAM reads" [list -through $macro_outputs] \
    "SRAM inputs" [list -to $macro_inputs] \
    "clock-gate enables" [list -to $gate_enables] \
    "fabric, register to register" [list -from $fabric_registers -to $fabric_registers] \
    "AHB inputs" [list -from [get_ports -filter "direction == input" ahb_*]] \
    "AHB outputs" [list -to [get_ports -filter "direction == output" ahb_*]]]

# Input paths share the budget's minimum delay of 0, so their SS setup and FF hold move together.
set input_classes {"intake handshake (in_valid)" "in_valid into clock-gate enables" "intake inputs, other"
                   "raster credit inputs" "clip inputs" "AHB inputs"}

proc worst {side corner arguments} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1 {*}$arguments]
    if {![llength $paths]} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    return [list [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]]]
}

set out [open $out_file w]
puts $out "stage $stage, [file tail $func_sdc] at [get_property [get_clocks core_clk] period] ps, parasitics\
    $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}]"
puts $out [format "%-30s %10s %10s %16s  %s" "class" "SS setup" "FF hold" "setup + 2 hold" "worst setup endpoint"]
foreach {name arguments} $classes {
    lassign [worst max slow $arguments] setup endpoint
    lassign [worst min fast $arguments] hold
    if {$setup eq "" && $hold eq ""} {
        puts $out [format "%-30s %10s %10s %16s" $name "no path" "no path" ""]
        continue
    }
    set sum ""
    if {$setup ne "" && $hold ne "" && [lsearch -exact $input_classes $name] >= 0} {
        set sum [format %.1f [expr {$setup + 2 * $hold}]]
    }
    puts $out [format "%-30s %10s %10s %16s  %s" $name [expr {$setup eq "" ? "" : [format %.1f $setup]}] \
        [expr {$hold eq "" ? "" : [format %.1f $hold]}] $sum $endpoint]
}
close $out

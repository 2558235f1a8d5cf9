source flow/settings.tcl
source flow/r11_settings.tcl
source flow/read_corners.tcl
source flow/timing_report.tcl

read_db $results_dir/7_4_route.odb
source flow/r11_edit.tcl
source flow/routed_setup.tcl

# FILL
# Placement and hold repair filled their gaps, so this should place nothing. What it places is added to the list.
set fill_before [llength [$block getInsts]]
filler_placement -prefix ${eco_fill_prefix}FINAL_ $fill_cells
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
puts "fill: $fill_added fill cells placed"
if {$fill_added} {
    set out [open $results_dir/eco_fill.txt a]
    foreach inst [$block getInsts] {
        if {[string match ${eco_fill_prefix}FINAL_* [$inst getName]]} {
            puts $out [$inst getName]
        }
    }
    close $out
}
global_connect

# CHECKS, DATABASE AND EXTRACTION
set stage 7_5_fill
set stage_title "release 1.1 after the ECO, extracted parasitics"
source flow/routed_finish.tcl

source flow/settings.tcl
source flow/read_libraries.tcl

set netlist $::env(NETLIST)
read_verilog $netlist
link_design $design

# OUTLINE
# Sized from the netlist's own cell and macro area, before scan, taps and repair, as for release 1.0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $x_step) * $x_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.1f um2, width over height %.3f), utilization %.1f%%" \
    $core_width $core_height $rows $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$die_width / $die_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS, TAPS, GRID, PINS
# The grid comes ahead of the pins here, so that the north pins can keep clear of its straps.
source flow/tall_macros.tcl
source flow/taps.tcl
source flow/grid.tcl
source flow/tall_pins.tcl

file mkdir $results_dir
write_def $results_dir/2_1_floorplan.def

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def

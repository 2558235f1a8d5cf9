source flow/settings.tcl
source flow/read_libraries.tcl

# FIRST GLOBAL ROUTE
# The clock tree's database routed as the routing stage starts, with its guides kept for the congestion map.
read_db $results_dir/4_cts.odb
set_routing_layers -signal $route_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_global_routing_layer_adjustment $route_min_layer-$signal_max_layer $global_route_adjustment
global_route -guide_file $results_dir/5_0_guides.txt -congestion_report_file $results_dir/5_0_congestion.rpt -verbose

# REGIONS
# Each macro, the channel east of each column of macros up to the next column or the core edge, and the logic below
# the row, for the map's table.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set boxes [lsort -integer -index 1 $boxes]
set columns {}
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {[llength $columns] && [lindex $columns end 0] == $x0} {
        lset columns end 2 [expr {min([lindex $columns end 2], $y0)}]
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
        lappend columns [list $x0 $x1 $y0]
    }
}
set out [open $results_dir/5_0_regions.txt w]
puts $out "adjustment $global_route_adjustment"
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    puts $out "macro [string map {\\ {}} $name] $x0 $y0 $x1 $y1"
}
set row_bottom [$core yMax]
for {set k 0} {$k < [llength $columns]} {incr k} {
    lassign [lindex $columns $k] x0 x1 y0
    set next [expr {$k + 1 < [llength $columns] ? [lindex $columns $k+1 0] : [$core xMax]}]
    set name [string map {\\ {}} [lindex [lsearch -inline -index 1 -integer $boxes $x0] 0]]
    puts $out "channel channel_east_of_$name $x1 $y0 $next [$core yMax]"
    set row_bottom [expr {min($row_bottom, $y0)}]
}
puts $out "logic logic_below_row [$core xMin] [$core yMin] [$core xMax] $row_bottom"
close $out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
set separate {}
foreach cell [all_registers -cells -clock $scan_separate_clock] {
    dict set separate [$block findInst [get_full_name $cell]] 1
}
set main_flops {}
set separate_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $separate $inst]} {
        lappend separate_flops $inst
    } else {
        lappend main_flops $inst
    }
}

# ORDER
# Points {x y item} are taken in horizontal strips from north to south, west to east and back in turn.
proc snake_order {points} {
    global scan_strip dbu
    set strip [expr {round($scan_strip * $dbu)}]
    set keyed {}
    foreach point $points {
        lassign $point x y item
        set band [expr {-($y / $strip)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The cell that drives a flop's clock pin: its clock gate, or nothing for a flop on the free clock.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# A shift path between flops under different clock gates sees the skew and derate of both branches and needs hold
# buffers at the fast corner. The flops of one branch follow each other in snake order instead, and the branches
# go in the snake order of their centres.
proc branch_order {insts} {
    set branches {}
    foreach inst $insts {
        dict lappend branches [clock_branch $inst] $inst
    }
    set centres {}
    dict for {branch members} $branches {
        set xs [lmap inst $members {lindex [$inst getLocation] 0}]
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        set count [llength $members]
        set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
        set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
        lappend centres [list $x $y $branch]
    }
    set ordered {}
    foreach branch [snake_order $centres] {
        set points [lmap inst [dict get $branches $branch] {list {*}[$inst getLocation] $inst}]
        lappend ordered {*}[snake_order $points]
    }
    return $ordered
}

set main_count [expr {$scan_chains - 1}]
set ordered [branch_order $main_flops]
set chains {}
for {set k 0} {$k < $main_count} {incr k} {
    set from [expr {$k * [llength $ordered] / $main_count}]
    set to [expr {($k + 1) * [llength $ordered] / $main_count - 1}]
    lappend chains [lrange $ordered $from $to]
}
lappend chains [branch_order $separate_flops]

# CHAIN ENDS
# A chain that would end on a synchronizer's first stage ends on the nearest flop before it instead.
proc may_end {inst} {
    global scan_not_last
    foreach pattern $scan_not_last {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

set fixed {}
foreach chain $chains {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {[may_end [lindex $chain $k]]} {
            break
        }
    }
    if {$k < 0} {
        error "scan chain has no flop that may end it"
    }
    lappend fixed [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
}
set chains $fixed

# DANGLING LOGIC
# scan_out is tied low in the RTL: once the port leaves its net, the tie and buffers that fed only the port go.
proc remove_if_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_if_unread $input
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# STITCH
# SDFH has only QN, so each flop's SI reads the inverted state of the one before it.
set report [open $results_dir/scan_chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set net [port_net $block "$scan_in_port\[$k\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set out [$inst findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
            $out connect $net
        }
    }

    set out_port [$block findBTerm "$scan_out_port\[$k\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        remove_if_unread $old
    }
    $out_port connect $net

    set changes 0
    set length 0
    for {set n 1} {$n < [llength $chain]} {incr n} {
        set before [lindex $chain $n-1]
        set after [lindex $chain $n]
        if {[clock_branch $before] ne [clock_branch $after]} {
            incr changes
        }
        lassign [$before getLocation] x0 y0
        lassign [$after getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set domain [expr {$k == [llength $chains] - 1 ? $scan_separate_clock : "-"}]
    puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $k $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts [format "scan: chain %d, %d flops, %d clock branch changes, %.0f um between flops" $k [llength $chain] \
        $changes [expr {$length / double($dbu)}]]
}
close $report
puts "scan: [llength $main_flops] flops in $main_count chains, [llength $separate_flops] in the $scan_separate_clock chain"

# SCAN ENABLE TREE
# The func SDC holds scan_en at 0, so repair leaves its net alone. The tree is built here instead, by cutting
# the loads along their longer spread until each group fits one buffer, and is kept from later steps.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_by_place [lrange $sorted 0 $cut-1] $limit] [split_by_place [lrange $sorted $cut end] $limit]]
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set enable_cells {}
set enable_nets {}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set inputs {}
    set count 0
    foreach group [split_by_place $loads $scan_enable_fanout] {
        set name "scan_enable_${level}_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend inputs [list [$buffer findITerm A] $x $y]
        lappend enable_cells $name
        lappend enable_nets $name
        incr count
    }
    set loads $inputs
    incr level
}
global_connect
if {[llength $enable_cells]} {
    set_dont_touch [get_cells $enable_cells]
    set_dont_touch [get_nets $enable_nets]
}
puts "scan: $scan_enable_port tree of [llength $enable_cells] buffers in $level levels"

source flow/settings.tcl
source flow/read_corners.tcl

set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/r13/flow"}]
read_db $release_dir/final.odb
source flow/r11_edit.tcl

# CHANGE COMMANDS
# Only connections change: no cell is added, removed, moved or resized. A spare is taken by role, the free one of
# that role nearest the centre of the cells named, and every spare taken is listed.
set unwired [dict create]
set used [dict create]
set taken {}

proc centre_of {names} {
    global block
    set xs {}
    set ys {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "change: no instance $name"
        }
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc spare {roles args} {
    global block used taken
    lassign [centre_of $args] tx ty
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_\d+_([a-z]+?)\d?$} $name -> role] || $role ni $roles || [dict exists $used $name]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    if {$best eq ""} {
        error "change: no free spare of role $roles"
    }
    lassign $best distance name
    dict set used $name 1
    lappend taken [format "%-16s %-22s %6.1f um from %s" $name [[[$block findInst $name] getMaster] getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}] [join $args " "]]
    return $name
}

# A gate and the inverter after it, from one cluster: the nearest that has both free.
proc spare_pair {first_roles second_roles args} {
    global block used taken
    lassign [centre_of $args] tx ty
    set free [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(spare_\d+)_([a-z]+?)\d?$} $name -> cluster role] && ![dict exists $used $name]} {
            dict lappend free $cluster [list $role $name]
        }
    }
    set best ""
    dict for {cluster members} $free {
        set first ""
        set second ""
        foreach role $first_roles {
            foreach member $members {
                if {$first eq "" && [lindex $member 0] eq $role} {
                    set first [lindex $member 1]
                }
            }
        }
        foreach role $second_roles {
            foreach member $members {
                if {$second eq "" && [lindex $member 0] eq $role} {
                    set second [lindex $member 1]
                }
            }
        }
        if {$first eq "" || $second eq ""} {
            continue
        }
        lassign [centre [$block findInst $first]] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $first $second]
        }
    }
    if {$best eq ""} {
        error "change: no cluster with a free $first_roles and $second_roles"
    }
    lassign $best distance first second
    foreach name [list $first $second] {
        dict set used $name 1
        lassign [centre [$block findInst $name]] x y
        lappend taken [format "%-16s %-22s %6.1f um from %s" $name [[[$block findInst $name] getMaster] getName] \
            [expr {(abs($x - $tx) + abs($y - $ty)) / double([$block getDbUnitsPerMicron])}] [join $args " "]]
    }
    return [list $first $second]
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "change: net $name exists"
    }
    odb::dbNet_create $block $name
    return $name
}

proc pin_net {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "change: no pin $inst_name/$pin"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: $inst_name/$pin has no net"
    }
    return [$net getName]
}

proc net_driver {net_name} {
    global block
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "change: net $net_name has no driving cell"
}

# The cell that drives a pin, checked against the master expected.
proc pin_driver {inst_name pin master} {
    set iterm [net_driver [pin_net $inst_name $pin]]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} {
        error "change: $inst_name/$pin is driven by [[$inst getMaster] getName], expected $master"
    }
    return [$inst getName]
}

proc cell_net {inst_name pin master} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "change: $inst_name is not a $master"
    }
    return [pin_net $inst_name $pin]
}

# Each listed input of a cell must be on the net of the register pin given.
proc expect_inputs {inst_name master pins} {
    cell_net $inst_name [lindex $pins 0] $master
    foreach {pin source} $pins {
        lassign [split $source /] source_inst source_pin
        if {[pin_net $inst_name $pin] ne [pin_net $source_inst $source_pin]} {
            error "change: $inst_name/$pin is not on $source"
        }
    }
}

proc link {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "change: can't link $inst_name/$pin to $net_name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    reconnect [$inst findITerm $pin] $net
    $inst setDoNotTouch $held
}

proc cluster_net {inst_name kind} {
    regexp {^(spare_\d+)_} $inst_name -> cluster
    return ${cluster}_$kind
}

proc link_nand {inst_name a b out} {
    global block
    switch [[[$block findInst $inst_name] getMaster] getName] {
        NAND2x1_ASAP7_75t_L {
            link $inst_name A $a
            link $inst_name B $b
        }
        OAI22x1_ASAP7_75t_L {
            link $inst_name A1 $a
            link $inst_name B1 $b
        }
        AOI22x1_ASAP7_75t_L {
            link $inst_name A1 $a
            link $inst_name A2 $b
            link $inst_name B1 [cluster_net $inst_name lo]
            link $inst_name B2 [cluster_net $inst_name lo]
        }
        default {
            error "change: $inst_name is no NAND"
        }
    }
    link $inst_name Y $out
}

proc link_inverter {inst_name in out} {
    global block
    switch [[[$block findInst $inst_name] getMaster] getName] {
        INVx1_ASAP7_75t_L {
            link $inst_name A $in
        }
        XOR2x1_ASAP7_75t_L {
            link $inst_name A $in
            link $inst_name B [cluster_net $inst_name hi]
        }
        default {
            error "change: $inst_name is no inverter"
        }
    }
    link $inst_name Y $out
}

# CHANGE
set nets_before [llength [$block getNets]]
source flow/r131_change.tcl
puts "change: [llength $taken] spares connected, [expr {[llength [$block getNets]] - $nets_before}] nets added,\
    [dict size $unwired] nets unwired"

set out [open $results_dir/eco_spares.txt w]
puts $out [join $taken \n]
close $out
set out [open $results_dir/eco_unwired.txt w]
puts $out [join [lsort [dict keys $unwired]] \n]
close $out

# CHAINS
# Traced from each scan input, so that the list shows the chains as they are wired.
set release_domains {}
set in [open $release_dir/scan_chains.txt]
while {[gets $in line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index domain length]} {
        dict set release_domains $index $domain
        dict set release_lengths $index $length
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
    set growth [expr {[llength $flops] - [dict get $release_lengths $k]}]
    if {$growth < 0 || $growth > 1} {
        error "scan: chain $k has [llength $flops] flops, [dict get $release_lengths $k] in release 1.3"
    }
    puts $out [format "chain %d %-8s %5d flops  first %s  last %s" $k [dict get $release_domains $k] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $out

write_db $results_dir/8_1_patch.odb
write_def $results_dir/8_1_patch.def

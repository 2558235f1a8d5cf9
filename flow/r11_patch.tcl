source flow/settings.tcl
source flow/r11_settings.tcl
source flow/read_corners.tcl

read_db $release_dir/final.odb
source flow/r11_edit.tcl

# PATCH COMMANDS
proc eco_cell {name master_name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_cell $name: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco_cell $name: the instance exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    odb::dbStringProperty_create $inst eco_added patch
    return $inst
}

# The clock gate is kept on the flop until placement, which picks the leaf net and scan neighbour.
proc eco_flop {name master_name gate} {
    global block
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || [$gate_inst findITerm GCLK] eq "NULL"} {
        error "eco_flop $name: $gate is no clock gate"
    }
    set inst [eco_cell $name $master_name]
    foreach pin {CLK D SE SI QN} {
        if {[$inst findITerm $pin] eq "NULL"} {
            error "eco_flop $name: $master_name has no pin $pin"
        }
    }
    odb::dbStringProperty_create $inst eco_gate $gate
}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco_net $name: the net exists"
    }
    odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_connect: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_connect: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_connect: no net $net_name"
    }
    reconnect $iterm $net
}

# PATCH
set unwired [dict create]
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]
source $eco_patch
global_connect
puts "patch: $eco_patch, [expr {[llength [$block getInsts]] - $cells_before}] cells and\
    [expr {[llength [$block getNets]] - $nets_before}] nets added"

# UNROUTED NETS
# Nets that lost their wire are the ones the patch touched. Each must still have one driver. A net left with a
# single pin, whose loads all moved to new logic, keeps no wire and is listed apart.
set unrouted 0
set dead {}
foreach net [$block getNets] {
    if {![is_signal $net] || [$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    set drivers 0
    set terms 0
    foreach bterm [$net getBTerms] {
        incr terms
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    foreach iterm [$net getITerms] {
        incr terms
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$terms < 2} {
        if {[dict exists $unwired [$net getName]]} {
            lappend dead [$net getName]
        }
        continue
    }
    incr unrouted
    if {$drivers != 1} {
        error "patch: net [$net getName] has $drivers drivers"
    }
}
puts "patch: $unrouted nets to route, [llength $dead] nets left without a load and without a wire"
set out [open $results_dir/eco_unwired.txt w]
foreach name [lsort $dead] {
    puts $out $name
}
close $out

write_db $results_dir/7_1_patch.odb

set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "port $scan_enable_port drives no net"
}

# SWAP
# The scan flop has the same CLK, D and QN as the plain one, so the nets carry over pin by pin, and the new
# instance takes the old name so that the register names still match the RTL.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend skipped $name
        continue
    }

    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# PLAIN FLOPS
set plain 0
foreach cell [all_registers -cells -edge_triggered] {
    set ref [get_property $cell ref_name]
    if {![string match SDF* $ref] && $ref ni $macro_masters} {
        incr plain
        puts "scan: plain flop [get_full_name $cell] ($ref)"
    }
}
puts "scan: $swapped flops swapped, [llength $skipped] excluded by name, $plain plain flops in all"
global_connect

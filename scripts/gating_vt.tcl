source flow/settings.tcl
source flow/read_libraries.tcl

read_def $::env(OWN_DEF)
set block [ord::get_db_block]
set gate_masters {ICG*}

# CELLS AND VT
# Taps, fillers and decaps have no function and are not counted. A cell of no known flavor is listed, and the check
# fails on it.
source scripts/own_libraries.tcl
report_cells_without_liberty
set cells 0
set macros 0
set flavors [dict create L 0 SL 0 R 0]
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    } else {
        puts "UNKNOWN_VT [$inst getName] [$master getName]"
        incr unknown
    }
}
puts "RESULT cells $cells"
dict for {flavor count} $flavors {
    puts "RESULT vt_$flavor $count"
}
puts "RESULT unknown_vt $unknown"
puts "RESULT macros $macros"

# CLOCK ROOTS OF THE FLOPS
# Each flop's clock is traced back through buffers and inverters until it meets a clock gate's output, a port
# or some other cell.
proc clock_root {pin} {
    global gate_masters
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return "unconnected"
        }
        set port [get_ports -quiet -of_objects $net]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            return "port [get_name $port]"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return "undriven"
        }
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        set ref [get_name $lib_cell]
        foreach pattern $gate_masters {
            if {[string match $pattern $ref]} {
                return "gate"
            }
        }
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
            return "cell $ref"
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return "too deep"
}

set flops 0
set gated 0
set spare_flops 0
set spare_gated 0
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_name [get_lib_cells -of_objects $cell]] in $macro_masters} {
        continue
    }
    incr flops
    set spare [string match spare_* [get_full_name $cell]]
    incr spare_flops $spare
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] != 1} {
        puts "UNGATED [get_full_name $cell] [llength $clock_pins] clock pins"
        continue
    }
    set root [clock_root [lindex $clock_pins 0]]
    if {$root eq "gate"} {
        incr gated
        incr spare_gated $spare
    } else {
        puts "UNGATED [get_full_name $cell] $root"
    }
}
puts "RESULT flops $flops"
puts "RESULT gated $gated"
puts "RESULT spare_flops $spare_flops"
puts "RESULT spare_gated $spare_gated"
puts "RESULT done 1"

source flow/settings.tcl
source flow/read_libraries.tcl

read_def $::env(CHECK_DEF)
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "sdc: [string trim $line]"
    }
}

# UNCONSTRAINED ENDPOINTS, CLOCKS AND LOOPS
# The resets are asynchronous inputs, bounded by set_max_delay rather than an input delay. A spare flop's clock pin
# is on its own cluster's tie net until a metal change uses it, so it has no clock.
set asynchronous_inputs {core_rst_n fab_rst_n}
set block [ord::get_db_block]
proc tied_spare {pin} {
    global block
    if {![regexp {^(spare_(\d+)_\w+)/CLK$} $pin -> name number]} {
        return 0
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} {
        return 0
    }
    return [expr {[$net getName] in [list spare_${number}_lo spare_${number}_hi]}]
}
set unclocked_spares 0
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
set heading ""
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match "  *" $line]} {
        set heading [string trim $line]
        continue
    }
    set item [string trim $line]
    if {[string match "*missing set_input_delay*" $heading] && $item in $asynchronous_inputs} {
        continue
    }
    if {[string match "*unclocked register/latch pin*" $heading] && [tied_spare $item]} {
        incr unclocked_spares
        continue
    }
    lappend failures "constraints: $heading $item"
}
if {$unclocked_spares} {
    puts "INFO $unclocked_spares spare flops unclocked, as expected: spare flops, clock pins tied low until a metal change uses them"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro: $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro: $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 6} {
    lappend failures "macro: [llength $macros] macros, not 6"
}
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "supply: [expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "placement checks: [llength $failures] failed"
    exit 1
}
puts "placement checks: all passed"

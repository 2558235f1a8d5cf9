source flow/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

# LIBRARIES OF ONE CORNER
# The kit's cells and the SRAMs' own views, and for a wrapper the block's model. A file of the same name in
# VIEWS_LIBERTY is read in place of the kit's.
set corner $::env(VIEWS_CORNER)
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    set copy [file join $::env(VIEWS_LIBERTY) [file tail $lib]]
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
if {$::env(VIEWS_MODEL) ne ""} {
    read_liberty $::env(VIEWS_MODEL)
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
}
read_sdc $::env(VIEWS_SDC)

# CELLS WITHOUT A MODEL
# The timer takes a netlist cell with no Liberty cell as a black box and times around it, so such cells are counted
# by master. Fillers, decaps and taps have none.
set masters [dict create]
foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
}
set missing 0
dict for {name count} $masters {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $name] && ![llength [get_lib_cells -quiet $name]]} {
        puts "NO_LIBERTY $name $count"
        incr missing $count
    }
}
puts "RESULT no_liberty $missing"

# CONSTRAINTS
if {$::env(VIEWS_SPEF) ne ""} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}

# WORST SLACK
puts [format "RESULT setup %.3f" [worst_slack -max]]
puts [format "RESULT hold %.3f" [worst_slack -min]]

# REFERENCE PINS
# Early and late clock arrival, derates included, which the budgets count from.
foreach name $::env(VIEWS_REFERENCES) {
    set pin [get_pins $name]
    puts [format "REFERENCE %s %.3f %.3f" $name [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
}

# PORTS
# Slack of the worst path through each port, and for an output the arrival there, its clock-to-output time.
foreach name $::env(VIEWS_PORTS) {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side $port -path_delay $delay] 0]
        if {$path eq ""} {
            puts "PORT $name $delay none"
            continue
        }
        set last [lindex [get_property $path points] end]
        puts [format "PORT %s %s %.3f %.3f %s" $name $delay [get_property $path slack] [get_property $last arrival] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# CLOCK INSERTION
# Nominal, at each register clock pin, with macros kept apart.
if {$::env(VIEWS_INSERTION)} {
    unset_timing_derate
    foreach clock {core_clk fab_clk} {
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
            set kind [expr {$cell in $macro_masters ? "macro" : "flop"}]
            puts [format "SINK %s %s %.3f" $clock $kind [get_property $pin arrival_max_rise]]
        }
    }
}

puts "RESULT done 1"

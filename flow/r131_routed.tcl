source flow/settings.tcl

# The routed change is release 1.3's patched database with the wiring of the routed nets added. A database read back
# from the whole spliced DEF would take the DEF's pin order, supply pins first, and the abstract follows the
# database's order, so only the wiring is read from the spliced DEF.
read_db $results_dir/8_1_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set in [open $results_dir/eco_nets.txt]
set wanted {}
foreach name [split [read $in] "\n"] {
    if {$name ne ""} {
        dict set wanted $name 1
    }
}
close $in

# ROUTED NETS FROM THE SPLICED DEF
set in [open $results_dir/8_2_route.def]
set entries {}
set inside 0
set name ""
while {[gets $in line] >= 0} {
    if {!$inside} {
        set inside [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> start] && [dict exists $wanted $start]} {
        set name $start
    }
    if {$name ne ""} {
        dict append entries $name "$line\n"
        if {[string match "*;" [string trimright $line]]} {
            set name ""
        }
    }
}
close $in
if {[dict size $entries] != [dict size $wanted]} {
    error "routed: [dict size $wanted] nets listed, [dict size $entries] found in $results_dir/8_2_route.def"
}

# WIRING
# The router writes three forms of segment: two points, a point and a via, and a point with a patch. Anything else
# stops the run rather than being dropped.
set encoder [odb::new_dbWireEncoder]
dict for {name text} $entries {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed: net $name is not in the patched database"
    }
    if {[$net getWire] ne "NULL"} {
        error "routed: net $name is already wired in the patched database"
    }
    set at [string first "+ ROUTED " $text]
    if {$at < 0} {
        error "routed: net $name has no wiring"
    }
    set tokens [regexp -all -inline {\S+} [string range $text $at end]]
    $encoder begin [odb::dbWire_create $net]
    set x ""
    set y ""
    set k 0
    while {$k < [llength $tokens]} {
        set token [lindex $tokens $k]
        if {$token eq "+" && [lindex $tokens $k+1] eq "ROUTED" || $token eq "NEW"} {
            incr k [expr {$token eq "+" ? 2 : 1}]
            set layer [$tech findLayer [lindex $tokens $k]]
            if {$layer eq "NULL"} {
                error "routed: net $name: unknown layer [lindex $tokens $k]"
            }
            $encoder newPath $layer ROUTED
            incr k
        } elseif {$token eq "(" && [lindex $tokens $k+3] eq ")"} {
            lassign [lrange $tokens $k+1 $k+2] next_x next_y
            if {$next_x ne "*"} {
                set x $next_x
            }
            if {$next_y ne "*"} {
                set y $next_y
            }
            $encoder addPoint $x $y
            incr k 4
        } elseif {$token eq "RECT" && [lindex $tokens $k+1] eq "(" && [lindex $tokens $k+6] eq ")"} {
            $encoder addRect {*}[lrange $tokens $k+2 $k+5]
            incr k 7
        } elseif {$token eq ";"} {
            break
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
            incr k
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
            incr k
        } else {
            error "routed: net $name: cannot read '[lrange $tokens $k $k+4]'"
        }
    }
    $encoder end
}
odb::delete_dbWireEncoder $encoder
puts "routed: wiring of [dict size $entries] nets read into the patched database"

write_db $results_dir/8_2_route.odb

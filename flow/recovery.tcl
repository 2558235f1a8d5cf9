# POWER RECOVERY
# Cells are swapped where slack allows, in rounds from the paths with the most slack down to the margin: LVT to its
# RVT twin of the same footprint, or a drive strength to the next smaller one of the same kind and flavour. A round
# that leaves a path under the margin takes back its own swaps on that path. The clock network (every driver of a
# clock net), spare cells and cells kept untouched stay as they are.

proc recovery_cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recovery_twin {kind master} {
    global dont_use_cells
    if {$kind eq "vt"} {
        if {![string match *_ASAP7_75t_L $master]} {
            return ""
        }
        set twin [string range $master 0 end-1]R
    } else {
        # The next smaller drive of the same kind and flavour that the flow may use.
        if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> family drive fast flavour]} {
            return ""
        }
        set twin ""
        for {set smaller [expr {$drive - 1}]} {$smaller >= 1 && $twin eq ""} {incr smaller -1} {
            foreach suffix [list $fast ""] {
                set name ${family}x${smaller}${suffix}_ASAP7_75t_$flavour
                set barred 0
                foreach pattern $dont_use_cells {
                    if {[string match $pattern $name]} {
                        set barred 1
                    }
                }
                if {!$barred && [[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]]} {
                    set twin $name
                    break
                }
            }
        }
        return $twin
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

proc recovery_candidates {kind} {
    set block [ord::get_db_block]
    set clock_cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
    set result {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        if {[string match spare_* $name] || [dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
            continue
        }
        set twin [recovery_twin $kind $master]
        if {$twin eq ""} {
            continue
        }
        set cell [get_cells $name]
        lappend result [list [get_full_name $cell] $cell $master $twin]
    }
    return $result
}

proc recovery_worst_setup {} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    return [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e30}]
}

proc recover {kind margin thresholds} {
    set candidates [recovery_candidates $kind]
    set original [dict create]
    foreach item $candidates {
        dict set original [lindex $item 0] [lrange $item 1 3]
    }
    puts [format "%s recovery: %d candidates, margin %.1f ps, worst setup %.1f ps" $kind [llength $candidates] $margin \
        [recovery_worst_setup]]
    set swapped [dict create]
    foreach threshold $thresholds {
        # ROUND
        set worst_before [recovery_worst_setup]
        set round {}
        foreach item $candidates {
            lassign $item name cell master twin
            if {[dict exists $swapped $name]} {
                continue
            }
            if {[recovery_cell_slack $cell] >= $threshold} {
                lappend round $name
            }
        }
        foreach name $round {
            lassign [dict get $original $name] cell master twin
            replace_cell $cell [get_lib_cells */$twin]
            dict set swapped $name 1
        }

        # TAKE BACK UNDER THE MARGIN
        # On each path under the margin, the round's cells on the path are taken back, and after sizing also every
        # cell on a net of the path: a smaller driver's slower edge at a side input also slows the output of the cell
        # on the path, and a smaller cell can load a net more than the larger one.
        # A round that still leaves the worst path below where it was and below the margin is taken back whole.
        set in_round [dict create]
        foreach name $round {
            dict set in_round $name 1
        }
        set undone 0
        while 1 {
            set changed 0
            set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin]
            foreach path $paths {
                set suspects {}
                foreach pin [[$path path] pins] {
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell eq ""} {
                        continue
                    }
                    lappend suspects $cell
                    if {$kind ne "size"} {
                        continue
                    }
                    foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]] {
                        foreach neighbour [get_pins -quiet -of_objects $net] {
                            set other [get_cells -quiet -of_objects $neighbour]
                            if {$other ne ""} {
                                lappend suspects $other
                            }
                        }
                    }
                }
                foreach cell $suspects {
                    set name [get_full_name $cell]
                    if {[dict exists $swapped $name] && [dict exists $in_round $name]} {
                        lassign [dict get $original $name] cell master twin
                        replace_cell $cell [get_lib_cells */$master]
                        dict unset swapped $name
                        incr undone
                        incr changed
                    }
                }
            }
            if {!$changed} {
                break
            }
        }
        if {[recovery_worst_setup] < min($margin, $worst_before)} {
            foreach name $round {
                if {[dict exists $swapped $name]} {
                    lassign [dict get $original $name] cell master twin
                    replace_cell $cell [get_lib_cells */$master]
                    dict unset swapped $name
                    incr undone
                }
            }
        }
        puts [format "%s recovery: threshold %.0f ps, %d swapped, %d taken back, worst setup %.1f ps" $kind $threshold \
            [llength $round] $undone [recovery_worst_setup]]
    }
    puts "$kind recovery: [dict size $swapped] cells swapped"
    return [dict size $swapped]
}

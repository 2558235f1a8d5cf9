# THRESHOLD VOLTAGE RECOVERY
# LVT cells with an RVT twin of the same footprint are swapped where slack allows, in rounds from the paths with the
# most slack down to the margin. A round that leaves a path under the margin takes back its own swaps on that path.
# The clock network (every driver of a clock net), spare cells and cells kept untouched stay as they are.

proc vt_cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_candidates {} {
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
        if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $master]} {
            continue
        }
        if {[string match spare_* $name] || [dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
            continue
        }
        set twin [string range $master 0 end-1]R
        if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
            continue
        }
        set cell [get_cells $name]
        lappend result [list [get_full_name $cell] $cell $master $twin]
    }
    return $result
}

proc vt_worst_setup {} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    return [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e30}]
}

proc vt_recover {margin thresholds} {
    set candidates [vt_candidates]
    set original [dict create]
    foreach item $candidates {
        dict set original [lindex $item 0] [lrange $item 1 3]
    }
    puts [format "vt recovery: %d candidates, margin %.1f ps, worst setup %.1f ps" [llength $candidates] $margin \
        [vt_worst_setup]]
    set swapped [dict create]
    foreach threshold $thresholds {
        # ROUND
        set round {}
        foreach item $candidates {
            lassign $item name cell master twin
            if {[dict exists $swapped $name]} {
                continue
            }
            if {[vt_cell_slack $cell] >= $threshold} {
                lappend round $name
            }
        }
        foreach name $round {
            lassign [dict get $original $name] cell master twin
            replace_cell $cell [get_lib_cells */$twin]
            dict set swapped $name 1
        }

        # TAKE BACK ON PATHS UNDER THE MARGIN
        set in_round [dict create]
        foreach name $round {
            dict set in_round $name 1
        }
        set undone 0
        while 1 {
            set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin]
            set changed 0
            foreach path $paths {
                foreach pin [[$path path] pins] {
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell eq ""} {
                        continue
                    }
                    set name [get_full_name $cell]
                    if {[dict exists $in_round $name]} {
                        replace_cell $cell [get_lib_cells */[lindex [dict get $original $name] 1]]
                        dict unset in_round $name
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
        puts [format "vt recovery: threshold %.0f ps, %d swapped, %d taken back, worst setup %.1f ps" $threshold \
            [llength $round] $undone [vt_worst_setup]]
    }
    puts "vt recovery: [dict size $swapped] cells now RVT"
    return [dict size $swapped]
}

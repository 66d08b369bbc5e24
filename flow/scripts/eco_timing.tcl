namespace eval eco_timing {}
# Timing ECO on a routed database with extracted parasitics, sourced by
# flow/eco.tcl. repair_timing stopped with a segmentation fault on this block
# whenever the nets carried extracted parasitics (run 11), so the ECO makes
# its own two kinds of change. For setup, cells on failing paths take their
# SLVT twin, which has the same outline and pins, so no wire changes. For
# hold, a delay cell goes in front of each pin that still fails at FF, and
# flow/eco_apply.tcl routes the new and split nets alone.

proc eco_timing::vt_twin {master_name} {
    if {![string match *_ASAP7_75t_L $master_name]} {
        return NULL
    }
    return [[ord::get_db] findMaster [string range $master_name 0 end-1]SL]
}

proc eco_timing::worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

# Cells of the data paths into the failing setup endpoints, worst path of each
# endpoint, each round; a round swaps only cells whose path still fails after
# the swaps before it.
proc eco_timing::setup_vt_swap {rounds margin} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                       -slack_max $margin -sort_by_slack]
        if {[llength $paths] == 0} {
            break
        }
        set insts [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                dict set insts [$inst getName] $inst
            }
        }
        set count 0
        dict for {name inst} $insts {
            set twin [vt_twin [[$inst getMaster] getName]]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr count
            }
        }
        incr swapped $count
        puts [format "eco: setup round %d: %d endpoints under %.1f ps, %d cells to SLVT, worst setup now %.1f ps" \
                  $round [llength $paths] $margin $count [worst max]]
        if {$count == 0} {
            break
        }
    }
    return $swapped
}

# One delay cell in front of each pin of the clock that fails hold at the
# corner (fast unless named; empty in a session of one corner), on a new net. Each round takes the pins that still
# fail, so a pin can get a chain of cells; the setup slack of the pin must
# cover a cell's delay at SS (setup_floor, ps). Returns pin and cell pairs in
# the order of insertion.
proc eco_timing::hold_delay_cells {clock rounds margin cell setup_floor {corner fast}} {
    set inserted {}
    set left [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set paths [find_timing_paths -path_delay min {*}$corner_args -group_path_count 5000 -endpoint_path_count 1 \
                       -slack_max $margin -sort_by_slack]
        # Take the pins before the next query, which frees these paths.
        set pins {}
        foreach path $paths {
            set pin [get_property $path endpoint]
            set capture [get_property $path endpoint_clock]
            if {[$pin is_top_level_port] || $capture eq "" || $capture eq "NULL"} {
                continue
            }
            if {[get_property $capture name] eq $clock} {
                lappend pins $pin
            }
        }
        set count 0
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $left $name]} {
                continue
            }
            set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
            if {$setup < $setup_floor} {
                puts [format "eco: hold at %s left: setup slack %.1f ps" $name $setup]
                dict set left $name 1
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name eco_hold -net_name eco_hold_net
            lappend inserted $name $cell
            incr count
        }
        puts [format "eco: hold round %d: %d endpoints of %s under %.1f ps at corner '%s', %d delay cells, worst hold now %.1f ps" \
                  $round [llength $pins] $clock $margin $corner $count [worst min]]
        if {$count == 0} {
            break
        }
    }
    return $inserted
}

# Larger drives of the same function and threshold, smallest first: the
# cells whose names differ from master_name only in the drive (xN, xNf),
# without the platform's barred fractional drives (xp, x1p).
proc eco_timing::larger_drives {master_name} {
    if {![regexp {^(.*)x([0-9]+)(f?)_(ASAP7_75t_(?:L|SL))$} $master_name -> base drive fast suffix]} {
        return {}
    }
    set master [[ord::get_db] findMaster $master_name]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp {^(.*)x([0-9]+)(f?)_(ASAP7_75t_(?:L|SL))$} $name -> other_base other_drive other_fast other_suffix]} {
                continue
            }
            if {$other_base ne $base || $other_suffix ne $suffix || $name eq $master_name} {
                continue
            }
            if {$other_drive < $drive || ($other_drive == $drive && $other_fast ne "f")} {
                continue
            }
            lappend found [list [expr {$other_drive + ($other_fast eq "f" ? 0.5 : 0.0)}] $name]
        }
    }
    return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

# Upsizing on the paths that still fail after the Vt swaps: each cell of each
# failing endpoint's worst path, the launching flop included, tries every
# larger drive of its function and threshold and keeps the best one only
# when that path's slack grows by more than 0.5 ps. A larger cell is wider, so
# flow/eco_apply.tcl lets only these cells move in legalisation and routes
# every net of theirs again. Returns the number of cells resized.
proc eco_timing::setup_upsize {rounds margin} {
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
            lappend ends [get_property $path endpoint]
        }
        if {![llength $ends]} {
            break
        }
        set count 0
        foreach end $ends {
            set path [lindex [find_timing_paths -path_delay max -to $end] 0]
            set slack [get_property $path slack]
            if {$slack >= $margin} {
                continue
            }
            set insts {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [$inst getMaster]
                if {[$master isBlock] || [lsearch -exact $insts $inst] >= 0} {
                    continue
                }
                lappend insts $inst
            }
            foreach inst $insts {
                set old [[$inst getMaster] getName]
                set larger [larger_drives $old]
                if {![llength $larger]} {
                    continue
                }
                set best $old
                set best_slack [expr {$slack + 0.5}]
                foreach candidate $larger {
                    $inst swapMaster [[ord::get_db] findMaster $candidate]
                    set now [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
                    if {$now > $best_slack} {
                        set best $candidate
                        set best_slack $now
                    }
                }
                $inst swapMaster [[ord::get_db] findMaster $best]
                if {$best ne $old} {
                    set slack [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
                    incr count
                }
            }
        }
        incr resized $count
        puts [format "eco: upsize round %d: %d endpoints under %.1f ps, %d cells resized, worst setup now %.1f ps" \
                  $round [llength $ends] $margin $count [worst max]]
        if {$count == 0} {
            break
        }
    }
    return $resized
}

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

# Pins over their slew limit at any corner, from the timer's own report:
# {pin slack_ps} pairs. An unread line of the report is an error.
proc eco_timing::slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    set table 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^max slew} $line] || [regexp {^Pin\s+Limit} $line]} {
            continue
        }
        if {[regexp {^-+$} [string trim $line]]} {
            set table 1
            continue
        }
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            lappend found [list $pin $slack]
            continue
        }
        error "eco_timing: unread line of the slew report: $line"
    }
    if {[llength $found] && !$table} {
        error "eco_timing: the slew report has no table header"
    }
    return $found
}

# Drivers of the nets over the slew limit take larger drives, two steps a
# round, until no pin is over or no driver can grow. A change that leaves
# worst setup below both floor_ps and the worst before it is taken back. A
# driver that has no larger drive gets a buffer (split_cell) in front of its
# loads that are over, at their centre, which takes the far end of the wire
# off it; each such buffer is returned as {pins cell x y} in the list that
# the variable named by splits_var holds. Returns the number of cells
# resized.
proc eco_timing::slew_upsize {rounds floor split_cell splits_var} {
    upvar 1 $splits_var splits
    set splits {}
    set block [ord::get_db_block]
    set resized [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set violators [slew_violators]
        if {![llength $violators]} {
            break
        }
        set drivers [dict create]
        set over [dict create]
        foreach item $violators {
            set pin [get_pins -quiet [lindex $item 0]]
            if {[llength $pin] != 1} {
                error "eco_timing: no pin [lindex $item 0]"
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    dict set drivers [[$other getInst] getName] [$other getInst]
                    if {$other ne $iterm} {
                        dict lappend over [[$other getInst] getName] [get_full_name $pin]
                    }
                }
            }
        }
        set count 0
        dict for {name inst} $drivers {
            set old [[$inst getMaster] getName]
            set larger [larger_drives $old]
            if {![llength $larger]} {
                if {![dict exists $over $name]} {
                    puts "eco: slew: $name ($old) has no larger drive and no load over"
                    continue
                }
                set pins [lsort -unique [dict get $over $name]]
                set sx 0.0
                set sy 0.0
                foreach pin_name $pins {
                    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] ok x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                set x [expr {$sx / [llength $pins] / 1000.0}]
                set y [expr {$sy / [llength $pins] / 1000.0}]
                insert_buffer -buffer_cell $split_cell -load_pins [get_pins $pins] -location [list $x $y] \
                    -buffer_name eco_slew -net_name eco_slew_net
                lappend splits [list $pins $split_cell $x $y]
                puts [format "eco: slew: %s (%s) has no larger drive; %s in front of %d loads at (%.1f, %.1f) um" \
                          $name $old $split_cell [llength $pins] $x $y]
                incr count
                continue
            }
            set pick [lindex $larger [expr {min(1, [llength $larger] - 1)}]]
            set before [worst max]
            $inst swapMaster [[ord::get_db] findMaster $pick]
            if {[worst max] < min($before, $floor)} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                puts "eco: slew: $name left as $old, $pick takes setup below [format %.1f $floor] ps"
                continue
            }
            dict set resized $name 1
            incr count
        }
        puts [format "eco: slew round %d: %d pins over, %d drivers, %d resized, worst setup now %.1f ps" \
                  $round [llength $violators] [dict size $drivers] $count [worst max]]
        if {$count == 0} {
            break
        }
    }
    set left [llength [slew_violators]]
    puts "eco: slew: $left pins over the limit after [dict size $resized] cells resized and [llength $splits] buffers added"
    return [dict size $resized]
}

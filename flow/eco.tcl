set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# ECO ON THE ROUTED DATABASE
# Reads the detailed route, extracts it and lists the router's last
# violations. Setup is mended by Vt swaps and hold by delay cells, and both
# go to a list that flow/eco_apply.tcl applies before it routes the changed
# nets, fills and writes the final views.
read_db $build/6_3_eco_func.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
source $flow/scripts/eco_timing.tcl
source $flow/scripts/eco_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco_func.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco_func.spef
}
# The constraints follow the extraction, as at sign-off, so that the port
# budgets' reference register is picked on the same wires.
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
stage_report 6_3_eco_func

# NETS IN THE ROUTER'S VIOLATIONS
# A violation's srcs line names its owners, plain or as net:NAME,
# iterm:INST/PIN, bterm:PORT or inst:NAME; each net among them is taken, and
# an instance or an obstruction is not. A violation between a wire and a
# macro's obstruction is left: in run 11 all five lay where two stacked macros
# abut, the pin 48 nm from the edge and the neighbour's M4 obstruction at the
# edge, and 20 iterations of the router did not clear them.
proc source_net {block token} {
  set kind ""
  regexp {^(net|iterm|bterm|inst|obstruction):(.*)$} $token -> kind token
  set name [string map {\\ {}} $token]
  switch -- $kind {
    iterm {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        return NULL
      }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    bterm {
      set bterm [$block findBTerm $name]
      return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    inst - obstruction {
      return NULL
    }
    default {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet $token]
      }
      return $net
    }
  }
}

proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set violations 0
  set at_macro 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      set found {}
      set macro 0
      # split by blanks, not as a Tcl list, so that escaped brackets stay
      foreach name [regexp -all -inline {\S+} $names] {
        if {[regexp {^inst:(.*)$} $name -> inst_name]} {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set macro 1
          }
        }
        set net [source_net $block $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend found [$net getName]
        }
      }
      if {[llength $found] == 0} {
        error "eco: no net could be read from the line: $line"
      }
      if {$macro} {
        incr at_macro
        puts "eco: left as it is, a wire against a macro's obstruction: $line"
        continue
      }
      foreach name $found {
        dict set nets $name 1
      }
    }
  }
  close $file
  puts "eco: $violations router violations in [file tail $report], $at_macro of them against a macro, [dict size $nets] nets in the others"
  return [dict keys $nets]
}

proc slack_of {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# The router writes its report only when violations are left; its log gives the count either way.
proc route_log_violations {log} {
  set count -1
  set file [open $log r]
  while {[gets $file line] >= 0} {
    regexp {Number of violations = ([0-9]+)} $line -> count
  }
  close $file
  if {$count < 0} {
    error "eco: no violation count in $log"
  }
  return $count
}

# Both the detailed route and the functional ECO's route of its own nets.
set violation_nets {}
foreach {stage log} {6_2_route 6_route 6_3_eco_func 6_3_eco_func} {
  set drc_report $build/reports/${stage}_drc.rpt
  if {[file exists $drc_report]} {
    foreach name [violation_nets $drc_report] {
      if {$name ni $violation_nets} {
        lappend violation_nets $name
      }
    }
  } elseif {[route_log_violations $build/logs/$log.log] == 0} {
    puts "eco: the router left no violation in $stage"
  } else {
    error "eco: the router's log counts violations, but $drc_report is missing"
  }
}
if {[llength $violation_nets] > 0} {
  puts "eco: left, in a router violation: [join $violation_nets {, }]"
}
set setup [slack_of max]
set hold [slack_of min]
puts [format "eco: extracted slack at the start: setup %.1f ps, hold %.1f ps" $setup $hold]

# SHIFT HOLD BUFFERS OF THE GLOBAL ROUTE
# The shift hold repair on the global routes (flow/grt_shift.tcl) sees only
# shift setup, with ten times the period, and in run 14 it put an HB4 of
# 91.6 ps on the output of u_core.u_writer.queue_valid_q[0], which also
# drives the functional paths to the chunk, link, emitter and lookup units:
# setup read -106.1 ps on the extracted wires, after +2.6 ps on the
# functional repair's estimate before that buffer. Every hold buffer that
# the shift repair added (the cells named hold* that the functional global
# route's database lacks, listed by flow/eco_grt_cells.tcl) is taken out
# here where a functional path through it has less than 10 ps of setup
# slack, and flow/eco_shift.tcl mends shift hold again with delay cells in
# front of the failing scan inputs alone, which no functional path crosses.
# The others stay: in run 15 the shift repair put 155 buffers on the global
# routes, and taking out all of them took functional hold at FF from
# -11.5 to -32.8 ps, which three rounds of delay cells (237) brought only to
# -8.7 ps.
set func_cells [dict create]
set file [open $build/6_1_grt_func_cells.txt r]
while {[gets $file name] >= 0} {
  dict set func_cells $name 1
}
close $file
if {[dict size $func_cells] == 0} {
  error "eco: no cell read from 6_1_grt_func_cells.txt"
}
set unbuffer_floor 10.0
set unbuffers {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] && ![dict exists $func_cells $name]} {
    set out [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    if {[llength $out] != 1} {
      error "eco: shift hold buffer $name has [llength $out] outputs"
    }
    set slack [get_property $out slack_max]
    if {![string is double -strict $slack]} {
      error "eco: no setup slack at [get_full_name $out]: $slack"
    }
    if {$slack < $unbuffer_floor} {
      lappend unbuffers $name
    } else {
      incr kept
    }
  }
}
foreach name $unbuffers {
  eco_hold::unbuffer $name
}
puts [format "eco: %d shift hold buffers of the global route removed, %d kept with %.0f ps of setup slack or more; slack now: setup %.1f ps, hold %.1f ps" \
        [llength $unbuffers] $kept $unbuffer_floor [slack_of max] [slack_of min]]

# TIMING REPAIR
# Setup by SLVT twins on the failing paths, which change no wire. Hold by
# delay cells in front of the pins still failing at FF, whose new and split
# nets flow/eco_apply.tcl routes alone (flow/scripts/eco_timing.tcl).
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set swapped 0
if {$setup < 0} {
  set swapped [eco_timing::setup_vt_swap 6 5]
}
puts [format "eco: %d cells to SLVT; slack now: setup %.1f ps, hold %.1f ps" $swapped [slack_of max] [slack_of min]]

# SLEW
# Run 14's sign-off run found 26 to 60 pins over the kit's 320 ps slew limit
# on the extracted wires (worst 362 ps), on the scan enable's branches to
# the clock gates, gate enables and long flop outputs, where the repairs on
# estimates had left them just under it. Their drivers take larger drives
# (flow/scripts/eco_timing.tcl); a resized cell's nets are routed again.
set slew_resized [eco_timing::slew_upsize 4 -5.0 BUFx6f_ASAP7_75t_SL slew_splits]

# Paths with no LVT cell left take larger drives (flow/scripts/eco_timing.tcl),
# on every endpoint within 5 ps, to leave room for the new routes of the
# resized cells' nets. Run 14 stood at -7.0 ps on one endpoint after the
# swaps; the next drive of one cell took it to -0.6 ps.
set upsized 0
if {[slack_of max] < 5.0} {
  set upsized [eco_timing::setup_upsize 4 5.0]
}
puts [format "eco: %d cells upsized; slack now: setup %.1f ps, hold %.1f ps" $upsized [slack_of max] [slack_of min]]

# HOLD
# One HB1xp67 gave 21 to 48 ps of hold at FF on the hole SRAM inputs and took
# up to 95 ps of their setup slack at SS, hence the 120 ps setup floor. The
# margin is 6 ps, because a top that times an ASAP7 block flat has read hold
# inside it 4 to 6 ps worse than the block alone (the sign-off tool's
# closing notes, asap7 at 20,000 cells and more). On run 17's routed
# database it gave 20 delay cells here and 4 in flow/eco_shift.tcl, against
# 4 and 1 at the earlier 3 ps.
# Note that the driver nets routed again in flow/eco_apply.tcl change the
# coupling of their bus neighbours: one untouched write-data pin lost 6.3 ps
# that way. The lanes are left out, because their capture paths are matched
# and met hold at FF with 3.7 ps or more.
set hold_cell HB1xp67_ASAP7_75t_L
# Up to eight rounds, so that a pin can take a chain: in run 15 three rounds
# left -8.7 ps after 149, 50 and 38 cells.
set delays [eco_timing::hold_delay_cells core_clk 8 6 $hold_cell 120]
puts [format "eco: %d delay cells; slack now: setup %.1f ps, hold %.1f ps" [expr {[llength $delays] / 2}] \
        [slack_of max] [slack_of min]]

# The changes go to a list that flow/eco_apply.tcl applies to the routed
# database as it was written: extraction drops the router's patch wires
# (run 11 lost 28,089 of them), so this session's database is not written.
set file [open $build/7_eco_changes.tcl w]
puts $file "# Written by flow/eco.tcl: the ECO's removed buffers, cell swaps and delay cells, applied by flow/eco_apply.tcl."
foreach name $unbuffers {
  puts $file [list unbuffer $name]
}
# A change to the Vt twin keeps the outline and the pins (swap); any other
# change of master is a resize, whose nets are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    set start [dict get $start_masters $name]
    set now [[$inst getMaster] getName]
    set twin [eco_timing::vt_twin $start]
    if {$twin ne "NULL" && [$twin getName] eq $now} {
      puts $file [list swap $name $now]
    } else {
      puts $file [list resize $name $now]
    }
  }
}
foreach split $slew_splits {
  puts $file [list slew_buffer {*}$split]
}
foreach {pin cell} $delays {
  puts $file [list delay $pin $cell]
}
close $file

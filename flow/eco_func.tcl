set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# FUNCTIONAL ECO
# Carries flow/eco_func/writer_spec_rewind.patch into the routed database. A
# pop made in the cycle that the verdict of the fragment ahead arrives is
# recorded as taken ahead of the fragment's own verdict, with its position.
#   spec_valid_q: D becomes D | (~rst & verdict_valid & pop
#                 & (take_sop | (current_owed_q & owed_q != 1)))
#   spec_base_q:  loads when ~spec_valid_q | verdict_valid, so every pin of
#                 its select that reads spec_valid_q reads
#                 spec_valid_q & ~verdict_valid instead
# The new cells are placed beside the pins they drive, with every other cell
# locked, and their nets are routed with all other wiring held. The old and
# new netlists are compared with the RTL by signoff's equiv and rtl checks.
read_db $build/6_2_route.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/eco_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
global_route -start_incremental

proc fail {message} {
  error "eco_func: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Buffers and inverters, delay cells among them
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# Nets reached from a root through buffers and inverters, with their polarity
proc repeater_tree {root} {
  set polarity [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [master_of $iterm]
      if {![is_repeater $master]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set flip [expr {[string match INV* $master] ? 1 : 0}]
          dict set polarity [[$out getNet] getName] [expr {[dict get $polarity [$net getName]] ^ $flip}]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $polarity
}

# REGISTERS
set writer u_core.u_writer
set spec_valid [find_inst "$writer.spec_valid_q\$_SDFF_PP0_"]
set verdict [find_inst "u_core.verdict_valid\$_SDFF_PP0_"]
set current_owed [find_inst "$writer.current_owed_q\$_SDFFE_PP0P_"]
set owed0 [find_inst "$writer.owed_q\\\[0\\\]\$_SDFF_PP0_"]
set owed1 [find_inst "$writer.owed_q\\\[1\\\]\$_SDFF_PP0_"]
set spec_base {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend spec_base [find_inst "$writer.spec_base_q\\\[$bit\\\]\$_DFFE_PN_"]
}
set spec_valid_n [pin_net $spec_valid QN]
set verdict_n [pin_net $verdict QN]
set current_owed_n [pin_net $current_owed QN]
set owed0_n [pin_net $owed0 QN]
set owed1_n [pin_net $owed1 QN]
set spec_tree [repeater_tree $spec_valid_n]
set verdict_tree [repeater_tree $verdict_n]
set owed_tree [repeater_tree $current_owed_n]

# NEXT STATE OF SPEC_VALID_Q
# The synthesized D is (spec_valid_q | pop & (current_owed_q | take_sop))
# & ~rst & ~verdict_valid: an OA211 whose inputs are taken apart here to find
# ~rst, pop and take_sop.
set old_next [pin_net $spec_valid D]
set gate [driver $old_next]
if {$gate eq "NULL" || ![string match OA211* [master_of $gate]]} {
  fail "D of spec_valid_q is not driven by an OA211"
}
set gate [$gate getInst]
set not_reset ""
set pop ""
set take_sop ""
foreach pin {A1 A2} {
  set net [pin_net $gate $pin]
  if {[dict exists $spec_tree [$net getName]] && [dict get $spec_tree [$net getName]] == 1} {
    continue
  }
  set term [driver $net]
  if {$term eq "NULL" || ![string match OA21x* [master_of $term]]} {
    fail "OA211 input $pin of spec_valid_q is neither spec_valid_q nor an OA21"
  }
  set pop_gate [$term getInst]
  foreach or_pin {A1 A2} {
    set or_net [pin_net $pop_gate $or_pin]
    if {[dict exists $owed_tree [$or_net getName]] && [dict get $owed_tree [$or_net getName]] == 1} {
      continue
    }
    set take_sop $or_net
  }
  set pop [pin_net $pop_gate B]
}
foreach pin {B C} {
  set net [pin_net $gate $pin]
  if {[dict exists $verdict_tree [$net getName]] && [dict get $verdict_tree [$net getName]] == 0} {
    continue
  }
  set not_reset $net
}
if {$not_reset eq "" || $pop eq "" || $take_sop eq ""} {
  fail "the cone of spec_valid_q does not have the synthesized shape"
}
puts "eco_func: ~rst [$not_reset getName], pop [$pop getName], take_sop [$take_sop getName]"

# NEW CELLS
set added {}
set changed [dict create]
proc add_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::changed [$net getName] 1
  }
  lappend ::added $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_y]
  dict set ::changed ${name}_y 1
  return $net
}

set verdict_p [new_net eco_func_verdict]
set owed0_p [new_net eco_func_owed0]
set owed_other [new_net eco_func_owed_other]
set not_current [new_net eco_func_not_current]
set extra [new_net eco_func_extra]
set next [new_net eco_func_next]
set hold_n [new_net eco_func_spec_hold_n]
set hold [new_net eco_func_spec_hold]
add_cell eco_func_verdict INVx1_ASAP7_75t_L [list A $verdict_n Y $verdict_p]
add_cell eco_func_owed0 INVx1_ASAP7_75t_L [list A $owed0_n Y $owed0_p]
# current_owed_q & owed_q != 1, from ~(owed_q == 1 | ~current_owed_q)
add_cell eco_func_owed_other AOI21x1_ASAP7_75t_L [list A1 $owed1_n A2 $owed0_p B $current_owed_n Y $owed_other]
add_cell eco_func_not_current OR2x2_ASAP7_75t_L [list A $take_sop B $owed_other Y $not_current]
add_cell eco_func_extra AND4x1_ASAP7_75t_L [list A $not_reset B $pop C $verdict_p D $not_current Y $extra]

# The old D net keeps its driver and now feeds the OR.
[$spec_valid findITerm D] disconnect
dict set changed [$old_next getName] 1
add_cell eco_func_next OR2x2_ASAP7_75t_L [list A $old_next B $extra Y $next]
[$spec_valid findITerm D] connect $next

# spec_valid_q & ~verdict_valid, and its inverse
add_cell eco_func_spec_hold_n OR2x2_ASAP7_75t_L [list A $spec_valid_n B $verdict_p Y $hold_n]
add_cell eco_func_spec_hold NOR2x2_ASAP7_75t_L [list A $spec_valid_n B $verdict_p Y $hold]

# SELECT OF SPEC_BASE_Q
# The cone of each D holds the cells whose every load is in the cone; its
# pins that read spec_valid_q, directly or through repeaters, are moved to
# the new select of the same polarity.
set cone [dict create]
set frontier {}
foreach flop $spec_base {
  set term [driver [pin_net $flop D]]
  if {$term eq "NULL"} {
    fail "D of [$flop getName] has no driver"
  }
  dict set cone [[$term getInst] getName] 1
  lappend frontier [$term getInst]
}
set moved 0
while {[llength $frontier] > 0} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $spec_tree [$net getName]]} {
      set target [expr {[dict get $spec_tree [$net getName]] ? $hold : $hold_n}]
      dict set changed [$net getName] 1
      $iterm disconnect
      $iterm connect $target
      incr moved
      continue
    }
    set term [driver $net]
    if {$term eq "NULL"} {
      continue
    }
    set source [$term getInst]
    if {[dict exists $cone [$source getName]] || [regexp {^(DFF|SDF|ICG|fake)} [[$source getMaster] getName]]} {
      continue
    }
    set inside 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set cone [$source getName] 1
      lappend frontier $source
    }
  }
}
if {$moved < 10} {
  fail "only $moved select pins of spec_base_q found"
}
puts "eco_func: [dict size $cone] cells in the cones of spec_base_q, $moved select pins moved"

# Repeaters of spec_valid_q left without a load go.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $spec_tree] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getName] eq [$spec_valid_n getName]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set term [driver $net]
      set inst [$term getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset changed $name
      incr removed
      set again 1
    }
  }
}
puts "eco_func: [llength $added] cells added, $removed repeaters removed"

# PLACEMENT OF THE NEW CELLS
# Each goes to the middle of the placed pins on its nets, leaving out nets of
# more than 16 pins, and only the new cells may move.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
foreach inst $added {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    set box [$spec_valid getBBox]
    set sum_x [$box xMin]
    set sum_y [$box yMin]
    set count 1
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  puts [format "eco_func: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTES OF THE CHANGED NETS
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set held [eco_hold::hold $block $changed]
puts "eco_func: [dict size $changed] nets to route, $held nets held"
set report $build/reports/6_3_eco_func_drc.rpt
file delete $report
eco_hold::clear_access_points $block
detailed_route -droute_end_iter 20 -output_drc $report -verbose 1
eco_hold::release

# The rule check around these nets and the routing of any violation left
# are the ECO's clean-up rounds (flow/eco_clean.tcl), which take this list.
set file [open $build/6_3_eco_func_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
write_db $build/6_3_eco_func.odb

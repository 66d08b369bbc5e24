set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# ECO, SECOND SESSION
# Applies the list of flow/eco.tcl to the routed database and routes the nets
# of the delay cells. flow/eco_clean.tcl then checks the rules around them,
# and flow/eco_final.tcl fills and writes the final views.
read_db $build/6_3_eco_func.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
source $flow/scripts/eco_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CELL CHANGES
proc swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or no cell $master_name"
  }
  $inst swapMaster $master
  incr ::swapped
}

proc delay {pin_name cell} {
  lappend ::delays $pin_name $cell
}

proc unbuffer {name} {
  lappend ::unbuffers $name
}

proc resize {name master_name} {
  lappend ::resizes $name $master_name
}

proc slew_buffer {pins cell x y} {
  lappend ::splits [list $pins $cell $x $y]
}

set swapped 0
set delays {}
set unbuffers {}
set resizes {}
set splits {}
source $build/7_eco_changes.tcl

# The swaps go in ahead of the incremental global route: every net of a cell
# swapped inside it counts as changed and loses its wire at -end_incremental
# (1,424 nets for the 508 swaps of run 11).
set changed_nets [dict create]
foreach name $unbuffers {
  dict set changed_nets [eco_hold::unbuffer $name 1] 1
}
# Two removed cells in a row join three nets: the net that the first removal
# kept may be the one that the second takes away.
foreach name [dict keys $changed_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed_nets $name
  }
}
global_route -start_incremental
# A resized cell has other pins and may be wider: it may move in
# legalisation, and every net on it is routed again. It is swapped inside
# the incremental global route, as a delay cell is inserted there, so that
# its nets get new guides; their wires go below with the other changed nets'.
set moving [dict create]
foreach {name master_name} $resizes {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or no cell $master_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
  $inst swapMaster $master
  dict set moving $name 1
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    lappend placed $inst
  }
}
foreach {pin_name cell} $delays {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco_apply: no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict set changed_nets [[$iterm getNet] getName] 1
  lassign [$iterm getAvgXY] ok x y
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_hold -net_name eco_hold_net
  dict set changed_nets [[$iterm getNet] getName] 1
}
# Slew buffers in front of the far loads of a net, inside the incremental
# global route like the delay cells.
foreach split $splits {
  lassign $split pins cell x y
  set pin_list [get_pins $pins]
  if {[llength $pin_list] != [llength $pins]} {
    error "eco_apply: not every pin of a slew buffer was found: $pins"
  }
  set before [[[sta::sta_to_db_pin [lindex $pin_list 0]] getNet] getName]
  dict set changed_nets $before 1
  insert_buffer -buffer_cell $cell -load_pins $pin_list -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  dict set changed_nets [[[sta::sta_to_db_pin [lindex $pin_list 0]] getNet] getName] 1
}
set delayed [expr {[llength $delays] / 2}]
puts "eco_apply: $swapped cells swapped, [expr {[llength $resizes] / 2}] resized, [llength $unbuffers] buffers removed, [llength $splits] slew buffers, $delayed delay cells"

# PLACEMENT OF THE DELAY CELLS
# Only the new cells may move, so every cell placed before stays locked.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# ROUTES OF THE CHANGED NETS
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# HELD NETS
# Every other routed net is held as fixed wiring while the changed nets are
# routed (flow/scripts/eco_hold.tcl).
set held 0
set rerouted [expr {$delayed + [llength $unbuffers] + [llength $resizes] + [llength $splits]}]
if {$rerouted > 0} {
  set held [eco_hold::hold $block $changed_nets]
}
puts "eco_apply: [dict size $changed_nets] nets to route, $held nets held"

set report $build/reports/7_eco_route_drc.rpt
file delete $report
if {$rerouted > 0} {
  eco_hold::clear_access_points $block
  detailed_route -droute_end_iter 20 -output_drc $report -verbose 1
}
eco_hold::release

# The router's own violations and those that it does not see against held
# wiring are both left to flow/eco_clean.tcl, which checks the rules around
# these nets and routes them again in sessions of their own: a second
# detailed_route in this session stops with DRT-0218 on a net that the first
# one held.
set left [dict create]
if {[file exists $report]} {
  foreach violation [eco_hold::report_violations $block $report] {
    foreach name [lindex $violation 1] {
      dict set left $name 1
    }
  }
}
if {[dict size $left] > 0} {
  puts "eco_apply: nets left in a router violation: [join [dict keys $left] {, }]"
}
# The functional ECO's nets are checked in the same rounds.
set file [open $build/6_3_eco_func_nets.txt r]
while {[gets $file name] >= 0} {
  if {$name ne "" && [$block findNet $name] ne "NULL"} {
    dict set changed_nets $name 1
  }
}
close $file
set file [open $build/7_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $file $name
}
close $file
write_db $build/7_eco_route.odb

set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

read_db $build/6_1_grt.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK BALANCE
# The core_clk balance cells are set again (flow/clock_balance.tcl, written
# by scripts/clock_balance.sh from the extracted wires of run 16's routed
# tree): the tree stage balances every branch up to its latest one on
# estimated wires, which put every sink of run 16 between 350 and 420 ps at
# SS while the same sinks without their balance cells lay between 206 and
# 334 ps. Each balance cell takes another size or Vt, or is removed, so that
# every sink moves earlier by one amount and the skew between any two
# registers stays as it was. The changes go in on the global routes, ahead
# of the detailed route: made on the routed database (run 17's first ECO),
# the 859 nets routed again against held wiring left 211 spacing violations
# that five rounds of the ECO's clean-up could not clear.
source $flow/scripts/eco_hold.tcl
set block [ord::get_db_block]
set clock_swaps 0
set clock_resizes {}
set clock_unbuffers {}
proc clock_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^(clock_balance|clkbuf_)} $name]} {
    error "route: $name is no core_clk tree cell of the database"
  }
  return $inst
}
proc clock_master {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [clock_cell $name]
  if {$master eq "NULL" || ![string match *_SL [[$inst getMaster] getName]]} {
    error "route: no cell $master_name for $name, or $name is not as the tree stage built it"
  }
  return $master
}
proc swap {name master_name} {
  [clock_cell $name] swapMaster [clock_master $name $master_name]
  incr ::clock_swaps
}
proc resize {name master_name} {
  clock_master $name $master_name
  lappend ::clock_resizes [list $name $master_name]
}
proc unbuffer {name} {
  clock_cell $name
  lappend ::clock_unbuffers $name
}
source $flow/clock_balance.tcl
if {$clock_swaps + [llength $clock_resizes] + [llength $clock_unbuffers] == 0} {
  error "route: no change read from flow/clock_balance.tcl"
}
# A removed cell's two nets become one; two removed cells in a row may take
# away the net that the first removal kept. The design is routed globally
# anew below.
set changed_nets [dict create]
foreach name $clock_unbuffers {
  dict set changed_nets [eco_hold::unbuffer $name 1] 1
}
foreach name [dict keys $changed_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed_nets $name
  }
}
# Resized cells may move in legalisation, with every other cell locked.
set moving [dict create]
foreach item $clock_resizes {
  lassign $item name master_name
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  dict set moving $name 1
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    lappend placed $inst
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement
puts "route: clock balance: $clock_swaps Vt swaps, [llength $clock_resizes] resizes, [llength $clock_unbuffers] cells removed"

# HOLD AFTER THE BALANCE
# The sinks move by one amount at SS, but the removed and resized cells'
# delays scale otherwise at FF, where hold is worst: on run 17's first ECO
# the extracted FF hold went from -11.5 to -14.8 ps and took 217 delay cells
# against 57. Hold is repaired here on the global routes, with the margin
# and the delay cells of flow/grt.tcl, so that the detailed route takes the
# new cells and the ECO is left with what the extracted wires show. The
# constraints are read again once the wires are estimated (see flow/cts.tcl).
# The design is routed globally anew before and after the repair, as in
# flow/grt.tcl: read from the database, only the nets that an incremental
# route had touched got wires in the estimate, and the feed and trunk nets
# read no wire delay (a first try of this stage timed the link file's read
# clock 90 ps early and put 424 hold buffers in on those figures).
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/6_2_congestion_clock.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
stage_report 6_2_route_clock_balance
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/6_2_congestion_hold.rpt -verbose
estimate_parasitics -global_routing
stage_report 6_2_route_hold

# DETAILED ROUTE
# In run 10 the router came to 5 violations at its 7th iteration and kept
# them through the 21st, at about 80 s an iteration; past 20 iterations the
# violations left are listed for an ECO on the routed database.
detailed_route -droute_end_iter 20 -output_drc $build/reports/6_2_route_drc.rpt -verbose 1
write_db $build/6_2_route.odb

# Fill, the final views and extraction follow in flow/eco.tcl, which reads
# this database.

set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

# ECO, SHIFT MODE
# One session for each corner (FRE_ECO_CORNER, SS then FF), since a session
# holds one mode and sign-off times one corner at a time
# (flow/scripts/one_corner.tcl). The changes listed so far are applied to the
# routed database on its extracted wires, and shift hold is checked: in
# shift the scan clock's skew sets hold at the first flop of each chain,
# which is worst at SS (run 13: -79.9 ps at SS, -59.2 ps at FF). A delay cell
# goes in front of each pin that still fails, and the cells join the list
# that flow/eco_apply.tcl applies. The new nets have no extracted wires here;
# the cells' own delay is timed.
set corner $::env(FRE_ECO_CORNER)
read_db $build/6_3_eco_func.odb
source $flow/scripts/one_corner.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
source $flow/scripts/eco_timing.tcl
source $flow/scripts/eco_hold.tcl

proc swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_shift: no instance $name or no cell $master_name"
  }
  $inst swapMaster $master
}
proc slew_buffer {pins cell x y} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
}
proc resize {name master_name} {
  swap $name $master_name
}
proc unbuffer {name} {
  eco_hold::unbuffer $name
}
proc delay {pin_name cell} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco_shift: no pin $pin_name"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_hold -net_name eco_hold_net
}
source $build/7_eco_changes.tcl

read_spef $build/6_3_eco_func.spef
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_SHIFT)
set_propagated_clock [all_clocks]
stage_report 7_eco_shift_${corner}_before

# Same cell, margin and setup floor as the functional ECO, with up to eight
# cells on a pin, since one cell gives about 12 ps at SS. The floor is
# judged here on shift setup only: the functional setup of a scan input that
# takes a cell is not checked in this session, and is left to sign-off.
set delays [eco_timing::hold_delay_cells scan_clk 8 6 HB1xp67_ASAP7_75t_L 120 ""]
puts [format "eco_shift: %s: %d delay cells for shift hold" $corner [expr {[llength $delays] / 2}]]
stage_report 7_eco_shift_$corner

set file [open $build/7_eco_changes.tcl a]
puts $file "# Written by flow/eco_shift.tcl: delay cells for hold in scan shift at $corner."
foreach {pin cell} $delays {
  puts $file [list delay $pin $cell]
}
close $file

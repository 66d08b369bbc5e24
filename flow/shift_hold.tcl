set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/5_1_cts.odb
source $flow/scripts/libraries_shift.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl

# SHIFT MODE
# Hold in scan shift is repaired in a session of its own, because one session
# holds one mode. Setup in shift has ten times the functional period.
# The wires are estimated before the constraints are read with the tree, so
# that the port budgets' reference register is picked as sign-off picks it;
# a first reading with ideal clocks tells the estimate the clock nets.
read_sdc $::env(FRE_SDC_SHIFT)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_SHIFT)
set_propagated_clock [all_clocks]
stage_report 5_2_shift_before_repair

unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]

detailed_placement
check_placement

estimate_parasitics -placement
stage_report 5_cts_shift
write_db $build/5_cts.odb

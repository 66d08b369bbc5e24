set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/6_1_grt_func.odb
source $flow/scripts/libraries_shift.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
# Read first with ideal clocks, so that the router knows the clock nets; read
# again below, once the wires are estimated.
read_sdc $::env(FRE_SDC_SHIFT)

# SHIFT HOLD
# Shift hold is repaired again on the global routes, in a session of its own
# because a session holds one mode. The scan clock reaches the five clock
# muxes over a long signal net, whose placement estimate was 130 ps short of
# the extracted wires in the last layout.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/6_1_congestion_shift.rpt -verbose
estimate_parasitics -global_routing
# The constraints are read once the wires are estimated, so that the port
# budgets' reference register is picked as sign-off picks it (see flow/cts.tcl).
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_SHIFT)
set_propagated_clock [all_clocks]
stage_report 6_1_grt_shift_before_repair
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/6_1_congestion_final.rpt -verbose
estimate_parasitics -global_routing
stage_report 6_1_grt_shift

# ANTENNAS
# Diodes go in where the global routes break the ratio; the router then keeps to those routes.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas
estimate_parasitics -global_routing
stage_report 6_1_grt_antennas_shift
write_db $build/6_1_grt.odb

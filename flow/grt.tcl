set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

read_db $build/5_cts.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/repair.tcl
source $flow/scripts/timing_report.tcl
# Read first with ideal clocks, so that the router knows the clock nets; read
# again below, once the wires are estimated.
read_sdc $::env(FRE_SDC_FUNC)

# GLOBAL ROUTE
# Signals use M2 to M7 and the tree M4 to M7. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
# The constraints are read once the wires are estimated, so that the port
# budgets' reference register is picked as sign-off picks it (see flow/cts.tcl).
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
stage_report 6_1_grt

# Repair on the global routes' parasitics, then route globally again from
# scratch: the incremental router left congestion (GRT-0116) on this design
# where a whole new route had none, and a whole route takes about a minute.
# Hold is repaired with 15 ps to spare, the gap between these estimates and
# the extracted wires at the SRAM inputs in run 11; a margin of 30 ps put
# 13,300 endpoints, mostly scan inputs, under repair (run 12).
# Setup is repaired with 25 ps to spare: run 13 went from -21.6 ps on these
# estimates to -61.3 ps on the extracted wires of its detailed route, and on
# run 14's first estimate 197 endpoints lay within 30 ps, from the link file,
# the writer, the context SRAM and the lane reset registers.
# Nets are repaired to 35% below the slew limit (208 ps). Run 14 was
# repaired to 10% on these estimates, and its extracted wires read 5 to 49%
# (median 20%) more slew at the 106 pins over 300 ps; every pin that came
# out over the limit read more than 220 ps here. The worst were long scan
# enable branches to clock gates' SE pins, one BUFx24 driving 28 loads over
# 177 um of M2, M3 and M6: 247 ps here, 367 ps extracted.
# The placement's 80 um wire length limit is not applied here: with it, the
# first run 15 put 1,352 buffers on 867 nets, and the wire buffers on
# the path from eg_ready to a clock gate's enable left setup at -6.2 ps
# after repair, against +2.6 ps in run 14 (the tool reports 151 um as the
# length below which such buffers only add delay).
fre_repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
detailed_placement
global_route -congestion_report_file $build/reports/6_1_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
stage_report 6_1_grt_repaired

write_db $build/6_1_grt_func.odb


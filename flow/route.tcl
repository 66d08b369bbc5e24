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

# DETAILED ROUTE
# In run 10 the router came to 5 violations at its 7th iteration and kept
# them through the 21st, at about 80 s an iteration; past 20 iterations the
# violations left are listed for an ECO on the routed database.
detailed_route -droute_end_iter 20 -output_drc $build/reports/6_2_route_drc.rpt -verbose 1
write_db $build/6_2_route.odb

# Fill, the final views and extraction follow in flow/eco.tcl, which reads
# this database.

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

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
stage_report 6_final

set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

read_db $build/5_cts.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals use M2 to M7 and the tree M4 to M7. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 6_1_grt

# Resizing after global route moves only the cells it touches, so the
# changed nets are routed again incrementally.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_1_congestion_incremental.rpt
estimate_parasitics -global_routing
stage_report 6_1_grt_repaired
write_db $build/6_1_grt.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/6_2_route_drc.rpt -verbose 1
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

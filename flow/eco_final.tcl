set build $::env(FRE_BUILD)
set flow [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# ECO, LAST SESSION
# Fills the database that flow/eco_apply.tcl and flow/eco_clean.tcl routed,
# writes the final views and extracts them last, since extraction drops the
# router's patch wires.
read_db $build/7_eco_route.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/timing_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
# Fill and decap of both flavours, each beside cells of its own implant.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# VIEWS, then extraction
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
stage_report 7_final

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays take twice the design's derate
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Shift mode: every clock mux passes scan_clk and the reset synchronizers are held released
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input and every clock gate is held open while shifting
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# PORTS
set shift_inputs [get_ports {rst_n rx_data* eg_ready reg_req reg_wr reg_addr* reg_wdata* scan_in*}]
set shift_outputs [get_ports {rx_pause* eg_valid eg_data* eg_sop eg_eop eg_empty* eg_error eg_sa* eg_reassembled reg_ack reg_rdata* scan_out*}]
set_input_delay {*}$outside -min 0 $shift_inputs
set_input_delay {*}$outside -max 4000 $shift_inputs
set_output_delay {*}$outside -min 0 $shift_outputs
set_output_delay {*}$outside -max 4000 $shift_outputs

# SCAN FLOPS
# scan_en holds every scan flop on its scan input while shifting, so nothing is captured at D. Hold is cut
# on the paths from flops to D, because the functional paths between domains meet clock trees of different
# latency in this mode. Paths from the ports keep their hold checks. scripts/prove_scan_hold.sh proves from
# the kit's own cell functions that D cannot reach the state of any SDFH flop while SE is 1.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set_false_path -hold -from [all_registers] -to $scan_data_pins

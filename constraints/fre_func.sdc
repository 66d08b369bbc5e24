# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_fclk$lane -period 1250 [get_ports rx_fclk$lane]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Functional mode: every clock mux passes its functional clock, which also keeps the reset synchronizers live
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take D and clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# LANES
# Lane data is centred on the forwarded clock's falling edge at the pins, 625 ps, within 60 ps
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_fclk$lane -min 565 [get_ports rx_data$lane*]
    set_input_delay -clock rx_fclk$lane -max 685 [get_ports rx_data$lane*]
}

# Pause leaves a lane-clock register and the cluster takes it on its own clock, so it is bounded to the pin
# rather than given an output delay. One lane period keeps it within the pause register stage that the
# pause threshold already counts.
set_max_delay 1250 -to [get_ports rx_pause*]

# EGRESS
set egress_outputs [get_ports {eg_valid eg_data* eg_sop eg_eop eg_empty* eg_error eg_sa* eg_reassembled}]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]
set_input_delay {*}$outside -max 450 [get_ports eg_ready]
set_output_delay {*}$outside -min 0 $egress_outputs
set_output_delay {*}$outside -max 450 $egress_outputs

# REGISTER PORT
# Address, data and direction are stable from 2 ns before the request rises, and the request passes a
# two-flop synchronizer. Bounding every input of the port at 2 ns, with the tree left out, keeps the held
# words settled at their registers before the synchronized request selects them.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]

# reg_ack and reg_rdata leave core_clk flops on the same edge, and the requester reads the data only after
# its own synchronizer has seen the acknowledge. They are bounded to the pins instead of timed against
# core_clk, and one core period keeps the data settled before the acknowledge can be seen.
set_max_delay 1000 -to [get_ports {reg_ack reg_rdata*}]

# RESET
# rst_n is asserted without a clock and released through the synchronizer of each domain, so it only needs
# to reach every synchronizer within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# CROSSINGS
# Lane and core clocks are unrelated. Every path between them ends in a two-flop synchronizer or in FIFO
# words that a synchronized Gray pointer qualifies. One core period, the shorter of the two, keeps the bits
# of a Gray pointer within one step of each other and the FIFO words settled before the pointer shows them.
# Hold has no meaning between unrelated clocks.
foreach lane {0 1 2 3} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
    set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
}

# SCAN PORTS
# Scan inputs reach only the scan pins of flops whose scan_en is low in this mode, so they are taken as constant
set_case_analysis 0 [get_ports scan_in*]

# The scan outputs follow the last flop of each chain and nothing samples them in functional mode. They
# are bounded to the pins with no clock, so that no chain's clock is tied to the output.
set_max_delay 1000 -to [get_ports scan_out*]

kind = "block"
kit = "asap7"
cells = 100000                         # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 2.0                     # register address and data are stable 2 ns before request

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_fclk*"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.565, 0.685]
against = "pin"

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_100_beats"
max = 100

[[goal]]
figure = "bench_cycles_per_100_fragments"
max = 200

[[goal]]
figure = "bench_reassembly_latency_cycles"
max = 11

# OUTLINE
# Fixed at RTL freeze: 295.92 x 198.72 um, the 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 58806

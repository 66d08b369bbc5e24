include = "signoff/fre.limits.toml"
design = "design.json"
# About 87,000 placed cells and eleven macros: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_final.odb"
gds = "build/flow/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_shift.sdc"]

# MACROS
# The shipped models of the 64x256 and the regfile do not match their views, so all three use our own.
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# CROSSINGS
# A FIFO side's synchronizers are cleared by that side's lane reset, which is a register of its own clock.
# Some source registers go by the synchronizer's input net (u_open_sync.d for read_open_q), the name that
# the netlist keeps since synthesis flattens before dropping aliases.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*_fifo.write_gray_q", "u_lane*_fifo.end_gray_q", "u_lane*_fifo.u_write_pointer_sync.d", "u_lane*_fifo.u_end_count_sync.d"]
gated_by = ["core_lane_reset_q"]
reason = "Gray write pointer and end-beat count of each lane FIFO, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*_fifo.read_gray_q", "u_lane*_fifo.u_read_pointer_sync.d", "u_lane*_fifo.u_open_sync.d"]
gated_by = ["lane*_reset_q", "u_lane*_rx.rst"]
reason = "Gray read pointer of each lane FIFO, and the end of initialisation that opens it, into the lane clock"

[[crossing]]
scheme = "qualified"
from = ["u_lane*_fifo.g_entry*word_q"]
reason = "FIFO words are read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_q"]
reason = "CTRL.LANE_RESET bits into each lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["lane*_active_q"]
reason = "each lane's release from reset, back into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "request of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["reg_wr", "reg_addr", "reg_wdata"]
reason = "held stable from 2 ns before the request until the acknowledge falls, and taken by the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released by the synchronizer of each domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 15, so writes ignore the upper half of the write data"

# ECO
# The functional ECO (RTL changes after freeze) and the timing ECO work on the routed database.
[frozen]
start = "build/flow/6_2_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the functional and timing ECOs on the routed database change neither the interface nor the clock trees"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop for its scan twin and stitches 16 chains after global placement"

# POWER
# Assumed chip bump lattice: a site of each rail every 50 um in both directions, VSS at multiples of
# 50 um and VDD offset by 25 um in x and y. Each site is a 16 um pad over the rail's M9 strap, fed at
# five points along it.
[power]
sources.VDD = [
  ["M9", 25, 17], ["M9", 25, 21], ["M9", 25, 25], ["M9", 25, 29], ["M9", 25, 33],
  ["M9", 25, 67], ["M9", 25, 71], ["M9", 25, 75], ["M9", 25, 79], ["M9", 25, 83],
  ["M9", 25, 117], ["M9", 25, 121], ["M9", 25, 125], ["M9", 25, 129], ["M9", 25, 133],
  ["M9", 25, 167], ["M9", 25, 171], ["M9", 25, 175], ["M9", 25, 179], ["M9", 25, 183],
  ["M9", 75, 17], ["M9", 75, 21], ["M9", 75, 25], ["M9", 75, 29], ["M9", 75, 33],
  ["M9", 75, 67], ["M9", 75, 71], ["M9", 75, 75], ["M9", 75, 79], ["M9", 75, 83],
  ["M9", 75, 117], ["M9", 75, 121], ["M9", 75, 125], ["M9", 75, 129], ["M9", 75, 133],
  ["M9", 75, 167], ["M9", 75, 171], ["M9", 75, 175], ["M9", 75, 179], ["M9", 75, 183],
  ["M9", 125, 17], ["M9", 125, 21], ["M9", 125, 25], ["M9", 125, 29], ["M9", 125, 33],
  ["M9", 125, 67], ["M9", 125, 71], ["M9", 125, 75], ["M9", 125, 79], ["M9", 125, 83],
  ["M9", 125, 117], ["M9", 125, 121], ["M9", 125, 125], ["M9", 125, 129], ["M9", 125, 133],
  ["M9", 125, 167], ["M9", 125, 171], ["M9", 125, 175], ["M9", 125, 179], ["M9", 125, 183],
  ["M9", 175, 17], ["M9", 175, 21], ["M9", 175, 25], ["M9", 175, 29], ["M9", 175, 33],
  ["M9", 175, 67], ["M9", 175, 71], ["M9", 175, 75], ["M9", 175, 79], ["M9", 175, 83],
  ["M9", 175, 117], ["M9", 175, 121], ["M9", 175, 125], ["M9", 175, 129], ["M9", 175, 133],
  ["M9", 175, 167], ["M9", 175, 171], ["M9", 175, 175], ["M9", 175, 179], ["M9", 175, 183],
  ["M9", 225, 17], ["M9", 225, 21], ["M9", 225, 25], ["M9", 225, 29], ["M9", 225, 33],
  ["M9", 225, 67], ["M9", 225, 71], ["M9", 225, 75], ["M9", 225, 79], ["M9", 225, 83],
  ["M9", 225, 117], ["M9", 225, 121], ["M9", 225, 125], ["M9", 225, 129], ["M9", 225, 133],
  ["M9", 225, 167], ["M9", 225, 171], ["M9", 225, 175], ["M9", 225, 179], ["M9", 225, 183],
  ["M9", 275, 17], ["M9", 275, 21], ["M9", 275, 25], ["M9", 275, 29], ["M9", 275, 33],
  ["M9", 275, 67], ["M9", 275, 71], ["M9", 275, 75], ["M9", 275, 79], ["M9", 275, 83],
  ["M9", 275, 117], ["M9", 275, 121], ["M9", 275, 125], ["M9", 275, 129], ["M9", 275, 133],
  ["M9", 275, 167], ["M9", 275, 171], ["M9", 275, 175], ["M9", 275, 179], ["M9", 275, 183],
]
sources.VSS = [
  ["M9", 50, 42], ["M9", 50, 46], ["M9", 50, 50], ["M9", 50, 54], ["M9", 50, 58],
  ["M9", 50, 92], ["M9", 50, 96], ["M9", 50, 100], ["M9", 50, 104], ["M9", 50, 108],
  ["M9", 50, 142], ["M9", 50, 146], ["M9", 50, 150], ["M9", 50, 154], ["M9", 50, 158],
  ["M9", 100, 42], ["M9", 100, 46], ["M9", 100, 50], ["M9", 100, 54], ["M9", 100, 58],
  ["M9", 100, 92], ["M9", 100, 96], ["M9", 100, 100], ["M9", 100, 104], ["M9", 100, 108],
  ["M9", 100, 142], ["M9", 100, 146], ["M9", 100, 150], ["M9", 100, 154], ["M9", 100, 158],
  ["M9", 150, 42], ["M9", 150, 46], ["M9", 150, 50], ["M9", 150, 54], ["M9", 150, 58],
  ["M9", 150, 92], ["M9", 150, 96], ["M9", 150, 100], ["M9", 150, 104], ["M9", 150, 108],
  ["M9", 150, 142], ["M9", 150, 146], ["M9", 150, 150], ["M9", 150, 154], ["M9", 150, 158],
  ["M9", 200, 42], ["M9", 200, 46], ["M9", 200, 50], ["M9", 200, 54], ["M9", 200, 58],
  ["M9", 200, 92], ["M9", 200, 96], ["M9", 200, 100], ["M9", 200, 104], ["M9", 200, 108],
  ["M9", 200, 142], ["M9", 200, 146], ["M9", 200, 150], ["M9", 200, 154], ["M9", 200, 158],
  ["M9", 250, 42], ["M9", 250, 46], ["M9", 250, 50], ["M9", 250, 54], ["M9", 250, 58],
  ["M9", 250, 92], ["M9", 250, 96], ["M9", 250, 100], ["M9", 250, 104], ["M9", 250, 108],
  ["M9", 250, 142], ["M9", 250, 146], ["M9", 250, 150], ["M9", 250, 154], ["M9", 250, 158],
]

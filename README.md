# fre: inner-fragment reassembly engine slice

`fre` is one slice of the IPsec gateway's inner-fragment reassembly engine,
in SystemVerilog for ASAP7. It takes decrypted inner IPv4 packets on four
72-bit forwarded-clock lanes at 800 MHz, merges them round robin at packet
boundaries into a 256-bit pipeline at 1.0 GHz, passes unfragmented packets
through, and reassembles fragmented datagrams in a 512-chunk buffer before
sending them to the rules engine on a valid/ready stream. It holds eleven
SRAM macros and, at `LANE_FIFO_DEPTH` 6, about 71,000 cells before the clock tree and 90,000 after it and timing repair.

![final layout, run 14](runs/run14_final.png)

The design is **not signed off**. Release 1.0 is commit c5144d3 with run
14's layout (the flow of b2340c8: placement, tree, global and detailed
route, an ECO on the routed database, fill and GDS). Its whole `make
signoff` from a clean checkout of c5144d3 gave **SIGNOFF FAIL** (27
passed; failed: electrical, 26 to 60 pins 1 to 42 ps over the 320 ps slew
limit), and the own clock check misses core_clk insertion (396.1 ps at SS
against 350). Setup, hold in both modes, clocks, routing, DRC, LVS, IR,
rtl, equivalence and crossings pass. What is closed and what is open is
listed below and in `signoff/pending`. The run table is in
[runs/README.rst](runs/README.rst); the release runs are recorded in
[runs/run14.rst](runs/run14.rst): `signoff run signoff/fre.toml --release`
on the same checkout also gave SIGNOFF FAIL (28 passed; failed:
electrical).

## RTL freeze

The RTL is frozen, with `LANE_FIFO_DEPTH` 6 and a die of
295.920 x 198.720 um (52.0% utilization of cells and macros at the frozen
netlist, fixed as `DIE_SIZE` in the `Makefile`). After freeze, an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit message. `doc/plan.rst` (RTL freeze) gives the figures.

## Targets against results

Figures come from the commit that last changed this table, on the RTL and
flow of that commit. Timing is with 5% OCV and the specified uncertainty, on
wires extracted from the final layout unless a row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core_clk setup, func | slack >= 0 | +0.7 ps at SS, +120.1 at TT, +165.8 at FF (signoff) | [run 14](runs/run14.rst) |
| lane setup, func | slack >= 0 | met (+553.2 ps or more, flow report on extracted wires) | run 14 |
| hold, func | slack >= 0 | +22.9 / +16.9 / +3.8 ps at SS / TT / FF (signoff) | run 14 |
| hold, shift | slack >= 0 | +29.4 / +16.9 / +3.8 ps at SS / TT / FF (signoff) | run 14 |
| core_clk skew / insertion | 80 ps / 350 ps | 64.4 / 396.1 ps SS func, 52.3 / 274.6 ps FF func (own check, extracted, SRAM clock pins included) | run 14 |
| lane capture skew / insertion / spread | 80 / 350 / 120 ps | at most 4.2 / 222.9 / 16.4 ps SS func, 4.0 / 146.2 / 9.1 ps FF func (own check, extracted) | run 14 |
| lane port registers and clock-pin slew (signoff `clocks`) | 62.5 ps / 60 ps at TT | pass | run 14 |
| slew (signoff `electrical`) | 320 ps | 60 pins over at SS, 26 at TT, 35 at FF, worst 362 ps | run 14 |
| SLVT share | <= 28% of cells | 17.1% (own check on the final layout) | run 14 |
| starting utilization | 52% | 52.1% (die 295.92 x 198.72 um, 58,805 um2, goal 58,806) | run 14 |
| static IR drop | <= 3% per rail | 2.76% worst rail (signoff) | run 14 |
| DRC and LVS | clean | clean (signoff `drc`, `routing`, `lvs`) | run 14 |
| register comparison with the RTL (signoff `rtl`) | pass | pass | run 14 |
| power | reported | 117.6 mW at TT (signoff; `runs/signoff.csv`) | run 14 |
| cycles per 100 beats | <= 100 | 100 | `signoff --only bench` |
| cycles per 100 fragments | <= 200 | 184 | `signoff --only bench` |
| reassembly latency | <= 11 cycles | 9 | `signoff --only bench` |
| coverage, lines and branches | >= 90% | 99.5% and 99.2% | `signoff --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| placed cells | about 50,000 | 71,273 before the tree, 90,425 after it, repair and the ECO (fill and taps aside) | run 14 |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `fre.sv` is the top |
| `macros/` | behavioural models of the three SRAM macros with their views' ports |
| `model/`, `tb/` | reference model and self-checking top-level testbench (12 runs) |
| `tests/unit/` | unit bench of the core; `tests/cases/` bad inputs for the own checks |
| `constraints/` | `fre_func.sdc` and `fre_shift.sdc` |
| `flow/` | synthesis settings and the own Tcl stages: floorplan, grid, placement, tree, global and detailed route, ECO |
| `scripts/` | own checks: scan shift, four-state RTL, clock figures, VT share, floorplan rules |
| `signoff/` | `fre.limits.toml` (locked limits) and `fre.toml` |
| `doc/` | `plan.rst` (specification), `interface.rst`, `pipeline.rst`, `design_review.rst`, `integration.rst` |
| `runs/` | run table and records |

## Tools

The project needs the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, and the installed `signoff` command, which is the
project's sign-off. Make `build/` a link to a folder outside the checkout
if results should survive a new checkout.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the four-state and VT checks, the floorplan check, and the expected failures of the own checks on bad inputs |
| `make place` | synthesis, floorplan, grid and placement into `build/flow/` |
| `make cts`, `make grt`, `make route` | clock trees and repair, global route, detailed route |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`): the shift repair's hold buffers on shared nets removed, Vt swaps on failing setup paths, slew repair on the extracted wires, larger drives where no LVT cell is left, delay cells at the functional hold misses at FF; delay cells at the shift hold misses at SS and at FF, one corner a session (`flow/eco_shift.tcl`); the changes placed and their nets routed with every other net held as fixed wiring (`flow/eco_apply.tcl`); rounds of the router's rule check around the ECO's nets with the nets of each violation routed again (`flow/eco_clean.tcl`); then fill, the final views and extraction (`flow/eco_final.tcl`). Release 1.0's database was made before the slew repair (run 14) |
| `make final` | through routing, the ECO and GDS (`build/flow/7_final.gds`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract (pin order checked against the table in `doc/interface.rst`), Liberty at SS, TT and FF (a session each), netlist, SPEF, hand-off SDC for each mode and corner (compared with the working SDC on the final database) and the per-lane timing report; it needs a signoff run on the same database |
| `make signoff` | the GDS, then `signoff run signoff/fre.toml` and the own checks |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

Each is in `signoff/pending` with its figure and cause, and in
[run 14](runs/run14.rst).

- Slew (signoff `electrical`, release 1.0): 26 to 60 pins over the 320 ps
  limit on run 14's extracted wires, worst 362 ps, on the scan enable's
  branches to the clock gates, gate enables and long flop outputs. The ECO
  now repairs slew on the extracted wires (larger drives, and a buffer in
  front of the far loads of a BUFx24 driver). Its first try, run 14b, was
  stopped in the ECO's clean-up of the rerouted nets and has no final
  database and no sign-off figures. Run 15 repairs slew before detailed
  routing with a larger margin.
- core_clk insertion 396.1 ps at SS against 350 (skew 64.4 ps met; FF
  274.6 ps), after three tree designs (own check `check-clocks`).
- Lone-lane rate at depth 6 (review finding R14): in the workload run lane 1
  alone sends on 75.5% of its edges when its cluster stops at the first edge
  of pause (38.4 of 50.9 Gb/s, FIGURE `lone_lane_percent`), and on 98.4%
  when it sends its four words after pause (`lone_lane_percent_stop_distance`).
  By the plan's derivation depth 8 keeps a served lane at its full rate; each
  long packet still waits for the pause level before the merge takes it,
  which leaves about 96% and 98%. The bench does not run depth 8.
- The placed count is above the planned 50,000 cells at every accepted depth
  (see `doc/plan.rst`, Lane FIFO depth).
- The sustained rate with 1,500-byte packets on every lane is 40 Gb/s at
  depth 6 when clusters stop at once and 53 Gb/s when they use their stop
  distance, against the 200 Gb/s share of the chip (review finding R3, no
  fix within the requirements).
- Three mutants survive that cannot be seen at the ports (idle macro reads,
  unused free-list bits, and a parser wait that the lane FIFO's matched
  synchronizers never exercise); `tb/README.rst` gives the reasons.
- The bench runs only at the built depth; depths 8 and 12 rest on the plan's
  derivation.

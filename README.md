# fre: inner-fragment reassembly engine slice

`fre` is one slice of the IPsec gateway's inner-fragment reassembly engine,
in SystemVerilog for ASAP7. It takes decrypted inner IPv4 packets on four
72-bit forwarded-clock lanes at 800 MHz, merges them round robin at packet
boundaries into a 256-bit pipeline at 1.0 GHz, passes unfragmented packets
through, and reassembles fragmented datagrams in a 512-chunk buffer before
sending them to the rules engine on a valid/ready stream. It holds eleven
SRAM macros and, at `LANE_FIFO_DEPTH` 6, about 71,000 cells before the clock tree and 90,000 after it and timing repair.

![final layout, run 13](runs/run13_final.png)

The design is **not signed off**. Run 13 (layout from commit fd4fe4e, signoff on 5424cb1) took the
block from synthesis through detailed routing, an ECO on the routed
database, fill and GDS, and made a whole `signoff` run in both modes:
the verdict is SIGNOFF FAIL (23 passed; failed: crossings, routing, drc,
slack, electrical), and the own clock check misses core_clk insertion. What is closed and what is open is listed below and in
`signoff/pending`. The run table is in [runs/README.rst](runs/README.rst).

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
| core_clk setup, func | slack >= 0 | -28.1 ps WNS, 27 endpoints, link regfile to chunk SRAM address (signoff, SS) | [run 13](runs/run13.rst) |
| lane setup, func | slack >= 0 | met (+599.5 ps or more, flow report on extracted wires) | run 13 |
| hold, func | slack >= 0 | met at SS, TT and FF (signoff) | run 13 |
| hold, shift | slack >= 0 | -79.9 ps at SS, -59.2 ps at FF, from `scan_in[7]`, 5 to 6 endpoints (signoff) | run 13 |
| core_clk skew / insertion | 80 ps / 350 ps | 69.5 / 410.8 ps SS func, 61.5 / 289.1 ps FF func (own check, extracted, SRAM clock pins included) | run 13 |
| lane capture skew / insertion / spread | 80 / 350 / 120 ps | at most 4.1 / 225.3 / 4.0 ps SS func (own check, extracted) | run 13 |
| lane port registers and clock-pin slew (signoff `clocks`) | 62.5 ps / 60 ps at TT | pass | run 13 |
| SLVT share | <= 28% of cells | 17.3% (own check on the final layout) | run 13 |
| starting utilization | 52% | 52.1% (die 295.92 x 198.72 um, 58,805 um2, goal 58,806) | run 13 |
| static IR drop | <= 3% per rail | VDD 2.44%, VSS 2.76% (signoff) | run 13 |
| DRC and LVS | clean | LVS clean; DRC 4 M3.S.6 markers on the deck's 120 sampled windows, at the ECO's rerouted nets | run 13 |
| register comparison with the RTL (signoff `rtl`) | pass | pass (18,442 of 18,446 registers proved, 4 parity registers on random runs) | run 13 |
| power | reported | see `runs/signoff.csv`, run 13 | run 13 |
| cycles per 100 beats | <= 100 | 100 | `signoff --only bench` |
| cycles per 100 fragments | <= 200 | 184 | `signoff --only bench` |
| reassembly latency | <= 11 cycles | 9 | `signoff --only bench` |
| coverage, lines and branches | >= 90% | 99.5% and 99.2% | `signoff --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| placed cells | about 50,000 | 71,241 before the tree, 90,052 after it and repair (fill and taps aside) | run 13 |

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
| `make eco` | the ECO on the routed database: Vt swaps on failing setup paths and delay cells at the functional hold misses at FF (`flow/eco.tcl`), delay cells at the shift hold misses at SS and at FF, one corner a session (`flow/eco_shift.tcl`), the cells placed and their nets routed with every other net held as fixed wiring (`flow/eco_apply.tcl`), rounds of the router's rule check around the ECO's nets with the nets of each violation routed again (`flow/eco_clean.tcl`), then fill, the final views and extraction (`flow/eco_final.tcl`) |
| `make final` | through routing, the ECO and GDS (`build/flow/7_final.gds`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract (pin order checked against the table in `doc/interface.rst`), Liberty at SS, TT and FF (a session each), netlist, SPEF, hand-off SDC for each mode and corner (compared with the working SDC on the final database) and the per-lane timing report; it needs a signoff run on the same database |
| `make signoff` | the GDS, then `signoff run signoff/fre.toml` and the own checks |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

All are in `signoff/pending` with their figures and causes, and in
[run 13](runs/run13.rst).

- Setup -28.1 ps at SS: the link regfile's clock comes 64 ps after the chunk
  SRAMs' through two balancing cells. Moving it earlier was not tried.
- Shift hold -79.9 ps from `scan_in[7]`, and 179 to 212 pins over the slew
  limit on the `scan_mode` and scan-input nets: placement repairs nets with
  those inputs held by case analysis. Freeing them needs the flow again from
  placement.
- Seven corner-spacing routing violations and four M3.S.6 markers where the
  ECO's 16 hold delay cells were routed against wiring held as fixed
  shapes; the router does not apply corner spacing against held wiring.
- Synchronizer sources renamed by the new synthesis were unlisted in the
  whole run; with the new names in `signoff/fre.toml`, `--only crossings`
  on the same database passes (run 13). The whole run has not been repeated.
- core_clk insertion 410.8 ps at SS against 350 (skew 69.5 ps met), after
  three tree designs.
- `make views` and the release run were not made on run 13's database.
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

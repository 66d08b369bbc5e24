# fre: inner-fragment reassembly engine slice

`fre` is one slice of the IPsec gateway's inner-fragment reassembly engine,
in SystemVerilog for ASAP7. It takes decrypted inner IPv4 packets on four
72-bit forwarded-clock lanes at 800 MHz, merges them round robin at packet
boundaries into a 256-bit pipeline at 1.0 GHz, passes unfragmented packets
through, and reassembles fragmented datagrams in a 512-chunk buffer before
sending them to the rules engine on a valid/ready stream. It holds eleven
SRAM macros and, at `LANE_FIFO_DEPTH` 6, about 69,000 cells before the clock tree and 86,800 after it and timing repair.

![final layout, run 11](runs/run11_final.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
are complete, and the RTL is frozen (below). Run 11 took the block through
detailed routing, an ECO on the routed database, fill and GDS, and made a
whole `signoff` run in both modes: the verdict is SIGNOFF FAIL, with every
failing item listed in `signoff/pending` and in the table below. The run
table is in [runs/README.rst](runs/README.rst).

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
| core_clk setup, func | slack >= 0 | -9.3 ps WNS, -19.4 ps TNS, 3 endpoints (signoff, SS) | [run 11](runs/run11.rst) |
| lane setup, func | slack >= 0 | met (+438.9 ps or more, flow report on extracted wires) | run 11 |
| hold, func | slack >= 0 | -23.9 ps at FF, 100 endpoints, all at the hole SRAMs' inputs (signoff) | run 11 |
| hold, shift | slack >= 0 | -120.6 ps at SS, -86.9 ps at FF, from `scan_in[7]` (signoff) | run 11 |
| core_clk skew / insertion | 80 ps / 350 ps | 142.5 / 486.7 ps SS func, 127.0 / 366.5 ps FF func; shift 580.1 ps SS (own check, extracted) | run 11 |
| lane capture skew / insertion / spread | 80 / 350 / 120 ps | 4.4 / 231.1 / 4.6 ps SS func; shift insertion 402.0 ps SS, 279.4 ps FF (own check, extracted) | run 11 |
| clock-pin slew at TT (signoff) | 60 ps | 178 ps at the egress entry flops, 184 of 18,356 pins over | run 11 |
| SLVT share | <= 28% of cells | 12.7% (own check on the final layout) | run 11 |
| starting utilization | 52% | 52.0% (die 295.92 x 198.72 um) | run 08 |
| static IR drop | <= 3% per rail | VDD 4.08%, VSS 5.06% at the free-list SRAM (signoff) | run 11 |
| DRC and LVS | clean | DRC clean on the deck's 120 sampled windows of 600; LVS clean (signoff) | run 11 |
| power | reported | 113.1 mW at TT on the signoff workload | run 11 |
| cycles per 100 beats | <= 100 | 100 | `signoff --only bench` |
| cycles per 100 fragments | <= 200 | 184 | `signoff --only bench` |
| reassembly latency | <= 11 cycles | 9 | `signoff --only bench` |
| coverage, lines and branches | >= 90% | 99.5% and 99.2% | `signoff --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| placed cells | about 50,000 | 69,344 before the tree, 86,789 after it and repair (fill and taps aside) | run 08, run 10 |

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
| `make eco` | the ECO on the routed database (`flow/eco.tcl`): repair of the extracted setup and hold misses, and new wires for the changed nets and the nets in the router's last violations, the rest of the wiring kept; then fill, extraction and the final views |
| `make final` | through routing, the ECO and GDS (`build/flow/7_final.gds`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, Liberty at SS, TT and FF (a session each), netlist, SPEF and both modes' SDC; the per-lane timing report comes from `make check-clocks` |
| `make signoff` | the GDS, then `signoff run signoff/fre.toml` and the own checks |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

- Core clock insertion and skew: the designed tree balances its branches,
  but insertion is 486.7 ps at SS against 350 and skew 142.5 ps on the
  extracted wires (run 11). In shift mode `scan_clk` reaches the five clock
  muxes through one repair repeater, which adds about 100 ps at SS; a
  buffered `scan_clk` tried on the global routes gained nothing on the
  flow's estimate.
- Timing: setup -9.3 ps and hold -23.9 ps (func), shift hold -120.6 ps from
  `scan_in[7]`. `repair_timing` crashed on the extracted database, and hold
  delay cells there made the detailed router route every net again, so the
  ECO mends setup by Vt swaps only (run 11).
- Layout: five router violations where stacked macros abut; one tie cell
  drives 354 pins (18.4 ns edge); 313 ports have no buffer; IR drop over
  3% at the free-list SRAM; clock-pin slew at TT over 60 ps at 184 pins;
  lane port registers up to 84 ps from the mean arrival. `routing` and
  `clocks` in `signoff/pending` give the counts.
- `rtl`: 5,352 of 18,318 registers of the final netlist have no proved
  partner in the RTL or differ (equiv against the synthesized netlist and
  gatesim on both netlists pass); synthesis does not keep register names.
- The placed count is above the planned 50,000 cells at every accepted depth
  (see `doc/plan.rst`, Lane FIFO depth).
- The sustained rate with 1,500-byte packets on every lane is 40 Gb/s at
  depth 6, against the 200 Gb/s share of the chip (review finding R3, no fix
  within the requirements).
- Three mutants survive that cannot be seen at the ports (idle macro reads,
  unused free-list bits, and a parser wait that the lane FIFO's matched
  synchronizers never exercise); `tb/README.rst` gives the reasons.
- The bench runs only at the built depth; depths 8 and 12 rest on the plan's
  derivation.

# fre: inner-fragment reassembly engine slice

`fre` is one slice of the IPsec gateway's inner-fragment reassembly engine,
in SystemVerilog for ASAP7. It takes decrypted inner IPv4 packets on four
72-bit forwarded-clock lanes at 800 MHz, merges them round robin at packet
boundaries into a 256-bit pipeline at 1.0 GHz, passes unfragmented packets
through, and reassembles fragmented datagrams in a 512-chunk buffer before
sending them to the rules engine on a valid/ready stream. It holds eleven
SRAM macros and, at `LANE_FIFO_DEPTH` 6, about 69,000 cells before the clock tree and 86,800 after it and timing repair.

![globally routed layout, run 10](runs/run10_grt.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
are complete, and the RTL is frozen (below). The designed clock trees are
built (run 09), and global routing has no overflow with timing within
15 ps at SS (run 10). Detailed routing came to 5 violations and was not
finished, so no fill, GDS or whole `signoff` run exists yet. The run table
is in [runs/README.rst](runs/README.rst), and every known miss is in
`signoff/pending`.

## RTL freeze

The RTL is frozen, with `LANE_FIFO_DEPTH` 6 and a die of
295.920 x 198.720 um (52.0% utilization of cells and macros at the frozen
netlist, fixed as `DIE_SIZE` in the `Makefile`). After freeze, an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit message. `doc/plan.rst` (RTL freeze) gives the figures.

## Targets against results

Figures come from the commit that last changed this table, on the RTL and
flow of that commit. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
on estimated wires (placement, tree or global routes, as each source says).

| target | limit | measured | source |
|---|---|---|---|
| core_clk setup, func | slack >= 0 | -14.3 ps WNS, -0.18 ns TNS after global route and repair | [run 10](runs/run10.rst) |
| lane setup, func | slack >= 0 | +425.8 ps after global route | run 10 |
| hold, both modes, SS and FF | slack >= 0 | core -10.4 ps, lanes +5.4 ps at SS after global route; shift +10.0 ps at the tree; FF not read on its own | run 10, [run 09](runs/run09.rst), open |
| core_clk skew / insertion | 80 ps / 350 ps | branches within 25 ps at 372 to 398 ps, latest register 430 ps (tree stage, M5 wires); not measured on extracted wires | run 09, open |
| lane capture skew / insertion / spread | 80 / 350 / 120 ps | capture registers within 3.7 ps at 127 to 132 ps (tree stage); spread not measured on extracted wires | run 09, open |
| SLVT share | <= 28% of cells | 12.2% after the tree and repair (flow count) | run 09 |
| starting utilization | 52% | 52.0% (die 295.92 x 198.72 um) | run 08 |
| static IR drop | <= 3% per rail | not run | open |
| cycles per 100 beats | <= 100 | 100 | `signoff --only bench` |
| cycles per 100 fragments | <= 200 | 184 | `signoff --only bench` |
| reassembly latency | <= 11 cycles | 9 | `signoff --only bench` |
| coverage, lines and branches | >= 90% | 99.5% and 99.2% | `signoff --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| placed cells | about 50,000 | 69,344 before the tree, 86,789 after it and repair | run 08, run 10 |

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

- Core clock insertion: the designed tree balances its 238 branches within
  25 ps, but at about 400 ps at SS against 350 (run 09). The stages cost
  about 290 ps at the nearest registers and 250 um of wire to the far
  corner about 100 ps more. In shift mode `scan_clk` reaches the five clock
  muxes unbuffered.
- Detailed routing left 5 violations at iteration 20 (run 10) and was not
  finished; fill, GDS, DRC, LVS, IR drop, power and the whole sign-off run
  have not been made. `make views` has not been run, since it needs the GDS.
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

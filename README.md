# fre: inner-fragment reassembly engine slice

`fre` is one slice of the IPsec gateway's inner-fragment reassembly engine,
in SystemVerilog for ASAP7. It takes decrypted inner IPv4 packets on four
72-bit forwarded-clock lanes at 800 MHz, merges them round robin at packet
boundaries into a 256-bit pipeline at 1.0 GHz, passes unfragmented packets
through, and reassembles fragmented datagrams in a 512-chunk buffer before
sending them to the rules engine on a valid/ready stream. It holds eleven
SRAM macros and, at `LANE_FIFO_DEPTH` 6, about 69,000 placed cells.

![placed layout, run 08](runs/run08_place.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
are complete through placement, where every clock meets its period within
the planned margin. The clock tree, routing, GDS and a whole `signoff` run
have not been done yet. A first clock-tree trial is recorded in
[runs/run07.rst](runs/run07.rst), and the run table is in
[runs/README.rst](runs/README.rst).

## Targets against results

Figures come from the commit that last changed this table, on the RTL and
flow of that commit. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specified uncertainty,
on placement with estimated wires.

| target | limit | measured | source |
|---|---|---|---|
| core_clk setup, func | slack >= 0 | -7.9 ps WNS, -18 ps TNS (placement); -104 ps after the trial tree | [run 08](runs/run08.rst), [run 07](runs/run07.rst) |
| lane setup, func | slack >= 0 | +504 ps (placement) | run 08 |
| hold, both modes, SS and FF | slack >= 0 | core -57 ps at SS after the trial tree; FF not measured | run 07, open |
| core_clk skew / insertion | 80 ps / 350 ps | gates 320 ps ahead of flops, 555 ps insertion in the trial tree | run 07, open |
| lane capture skew / insertion / spread | 80 / 350 / 120 ps | not measured on a built tree | `make check-clocks`, open |
| SLVT share | <= 28% of cells | 10.6% at placement | `make check-vt`, run 08 |
| starting utilization | 52% | 52.0% (die 295.92 x 198.72 um) | run 08 |
| static IR drop | <= 3% per rail | not run | open |
| cycles per 100 beats | <= 100 | 100 | `signoff --only bench` |
| cycles per 100 fragments | <= 200 | 184 | `signoff --only bench` |
| reassembly latency | <= 11 cycles | 9 | `signoff --only bench` |
| coverage, lines and branches | >= 90% | 99.5% and 99.2% | `signoff --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| placed cells | about 50,000 | 69,344 before the tree, about 87,000 after it | run 08, run 07 |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `fre.sv` is the top |
| `macros/` | behavioural models of the three SRAM macros with their views' ports |
| `model/`, `tb/` | reference model and self-checking top-level testbench (12 runs) |
| `tests/unit/` | unit bench of the core; `tests/cases/` bad inputs for the own checks |
| `constraints/` | `fre_func.sdc` and `fre_shift.sdc` |
| `flow/` | synthesis settings and the own Tcl stages: floorplan, grid, placement, tree, route |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the four-state and VT checks, the floorplan check, and the expected failures of the own checks on bad inputs |
| `make place` | synthesis, floorplan, grid and placement into `build/flow/` |
| `make final` | through clock tree, routing and GDS |
| `make signoff` | the GDS, then `signoff run signoff/fre.toml` and the own checks |

`.ci/run` installs what it needs and runs `make ci`.

## Open items

- Clock trees: the stock builder gave 555 ps of core insertion against 350,
  and the lane FIFO clock gates sit 170 ps ahead of their flops. The tree
  needs the planned structure (core tree from the die centre, a short
  capture tree per lane).
- Routing, GDS, DRC, LVS, IR drop, power and the whole sign-off run have not
  been done. `signoff/pending` so far lists the two misses of the tree trial
  under the own keys `check-clocks` and `check-timing`; the first whole run
  will list every miss of the signoff command there.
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

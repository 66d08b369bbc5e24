# fre: inner-fragment reassembly engine slice

`fre` is one slice of the IPsec gateway's inner-fragment reassembly engine,
in SystemVerilog for ASAP7. It takes decrypted inner IPv4 packets on four
72-bit forwarded-clock lanes at 800 MHz, merges them round robin at packet
boundaries into a 256-bit pipeline at 1.0 GHz, passes unfragmented packets
through, and reassembles fragmented datagrams in a 512-chunk buffer before
sending them to the rules engine on a valid/ready stream. It holds eleven
SRAM macros and, at `LANE_FIFO_DEPTH` 6, about 71,000 cells before the clock tree and 90,000 after it and timing repair.

![final layout, run 20](runs/run20_final.png)

The latest layout is run 20 (the flow of 149cab1). It is built from the
frozen RTL, and the functional ECO carries the writer's one later change
(`flow/eco_func/writer_spec_rewind.patch`) into the routed database. The
build folder started empty: `make route` built every stage to the detailed
route, and `make signoff` on a clean clone of 149cab1 reused them and gave
**SIGNOFF PASS** (27 passed, with `--record`). Setup and hold in both modes
at SS, TT and FF, slew, clocks, routing, DRC, LVS, IR, rtl, equivalence and
crossings pass, and every own check passes. Its ECO leaves 6 ps of hold at
FF in both modes for a top that times the block flat. `signoff/pending` is
empty. See [runs/run20.rst](runs/run20.rst).

Run 18 rebuilt run 17's layout from committed files alone. One `make
signoff THREADS=14` on a clean clone of 41a690b, with `build/` linked to
an empty folder, took 3 hours, gave **SIGNOFF PASS** (28 passed) and
passed every own check. Every database from synthesis to the final one was
byte-identical to run 17's (the GDS and SPEF up to their dates). Run 19
reused run 18's stages up to the detailed route. See
[runs/run18.rst](runs/run18.rst).

Release 1.4 is commit 4cf305d with run 20's layout (tag `release-1.4`).
`signoff run signoff/fre.toml --release` on that commit, with `build/`
linked to the run's folder, gave **SIGNOFF PASS** (30 passed, the lock,
frozen and record checks included), and CI passed on it (21 passed, 0
failed). `make views` on the same layout wrote every hand-off view and
passed its checks (see [runs/run20.rst](runs/run20.rst)).

Release 1.3 is commit b849424 with run 19's layout (tag `release-1.3`).
`signoff run signoff/fre.toml --release` on that commit, with `build/`
linked to the run's folder, gave **SIGNOFF PASS** (29 passed, the lock and
record checks included), and CI passed on it (21 passed, 0 failed).
`make views` on the same layout wrote every hand-off view and passed its
checks.

Release 1.2 is commit b7999d4 with run 17's layout (tag `release-1.2`).
`signoff run signoff/fre.toml --release` on that commit, with `build/`
linked to the run's folder, gave **SIGNOFF PASS** (29 passed, the record
check included), and CI passed on it (21 passed, 0 failed).

Release 1.1 is commit ef201c9 with run 16's layout. `signoff run
signoff/fre.toml --release` on that checkout, with `build/` linked to the
run's folder, gave **SIGNOFF PASS** (29 passed, the record check included).

Release 1.0 is commit c5144d3 with run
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
its commit message. The layout is built from the frozen RTL, and each later
change is kept as a patch in `flow/eco_func/` and carried into the routed
database by the functional ECO (`flow/eco_func.tcl`). `doc/plan.rst` (RTL
freeze) gives the figures and the changes.

## Targets against results

Figures come from the commit that last changed this table, on the RTL and
flow of that commit. Timing is with 5% OCV and the specified uncertainty, on
wires extracted from the final layout unless a row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core_clk setup, func | slack >= 0 | +5.6 ps at SS, +143.3 at TT, +188.5 at FF (signoff) | [run 20](runs/run20.rst) |
| lane setup, func | slack >= 0 | met (+548.5 ps or more at SS over the capture flops, per-lane report on extracted wires) | run 20 |
| hold, func | slack >= 0 | +23.3 / +16.8 / +6.2 ps at SS / TT / FF (signoff) | run 20 |
| hold, shift | slack >= 0 | +29.2 / +17.6 / +6.3 ps at SS / TT / FF (signoff) | run 20 |
| core_clk skew / insertion | 80 ps / 350 ps | met: 63.3 / 335.0 ps SS func, 64.0 / 252.6 ps FF func (own check, extracted, SRAM clock pins included) | run 20 |
| lane capture skew / insertion / spread | 80 / 350 / 120 ps | at most 4.4 / 220.2 / 17.9 ps SS func, 4.2 / 145.2 / 9.9 ps FF func (own check, extracted) | run 20 |
| lane port registers and clock-pin slew (signoff `clocks`) | 62.5 ps / 60 ps at TT | pass | run 20 |
| slew (signoff `electrical`) | 320 ps | pass: worst 283.3 / 283.1 / 287.4 ps at SS / TT / FF | run 20 |
| SLVT share | <= 28% of cells | 16.3% (own check on the final layout) | run 20 |
| starting utilization | 52% | 52.1% (die 295.92 x 198.72 um, 58,805 um2, goal 58,806) | run 20 |
| static IR drop | <= 3% per rail | 2.75% worst rail (signoff) | run 20 |
| DRC and LVS | clean | clean (signoff `routing`, `drc` and `lvs`) | run 20 |
| register comparison with the RTL (signoff `rtl`) | pass | pass | run 20 |
| power | reported | 116.9 mW at TT (signoff; `runs/signoff.csv`) | run 20 |
| cycles per 100 beats | <= 100 | 100 | `signoff --only bench` |
| cycles per 100 fragments | <= 200 | 184 | `signoff --only bench` |
| reassembly latency | <= 11 cycles | 9 | `signoff --only bench` |
| coverage, lines and branches | >= 90% | 99.5% and 99.2% | `signoff --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| placed cells | about 50,000 | 71,273 before the tree, 90,773 after it, repair and the ECOs (fill and taps aside) | run 20 |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `fre.sv` is the top |
| `macros/` | behavioural models of the three SRAM macros with their views' ports |
| `model/`, `tb/` | reference model and self-checking top-level testbench (12 runs) |
| `tests/unit/` | unit bench of the core; `tests/cases/` bad inputs for the own checks |
| `constraints/` | `fre_func.sdc` and `fre_shift.sdc` |
| `flow/` | synthesis settings and the own Tcl stages: floorplan, grid, placement, tree, global and detailed route, functional ECO, timing ECO; `flow/eco_func/` holds the RTL changes made after freeze as patches |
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
| `make synth` | `build/flow/1_base.v` from the frozen RTL (the layout's netlist) and `build/flow/1_synth.v` from the RTL as it is (what sign-off compares with) |
| `make place` | synthesis of the frozen RTL, floorplan, grid and placement into `build/flow/` |
| `make cts`, `make grt`, `make route` | clock trees and repair, global route, detailed route; ahead of the detailed route, `flow/route.tcl` sets the core_clk balance cells again (`flow/clock_balance.tcl`: sizes, Vt twins and removals that move every sink earlier by one amount), routes globally anew and repairs hold on the global routes |
| `make eco-func` | the functional ECO on the routed database (`flow/eco_func.tcl`): the patches of `flow/eco_func/` as cells added and pins moved, the new cells placed with every other cell locked, and their nets routed with every other net held (`build/flow/6_3_eco_func.odb`) |
| `make eco` | the timing ECO on the functional ECO's database (`flow/eco.tcl`): the shift repair's hold buffers removed where they cost functional setup, Vt swaps on failing setup paths, slew repair on the extracted wires, larger drives where no LVT cell is left, delay cells at the functional hold misses at FF; delay cells at the shift hold misses at SS and at FF, one corner a session (`flow/eco_shift.tcl`); the changes placed and their nets routed with every other net held as fixed wiring (`flow/eco_apply.tcl`); rounds of the router's rule check around the ECO's nets with the nets of each violation routed again (`flow/eco_clean.tcl`); line-end extensions on the corner-spacing violations left, each checked in a session of its own (`flow/eco_patch.tcl`); then fill, the final views and extraction (`flow/eco_final.tcl`). Release 1.0's database was made before the slew repair (run 14); since run 15 the shift repair's buffers stay unless a functional path through one has less than 10 ps of setup slack |
| `make final` | through routing, the ECO and GDS (`build/flow/7_final.gds`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract (pin order checked against the table in `doc/interface.rst`, M7 left open over the reserved bands and checked against the GDS), Liberty at SS, TT and FF (a session each), netlist, SPEF, hand-off SDC for each mode and corner (compared with the working SDC on the final database) and the per-lane timing report; it needs a signoff run on the same database |
| `make signoff` | the GDS, then `signoff run signoff/fre.toml` and the own checks |
| `make clock-balance` | writes `flow/clock_balance.tcl` again from a signoff run's database and SS SPEF (`scripts/clock_balance.sh`): a size, Vt or removal for each balance cell, chosen from steps measured one cell at a time on the extracted wires; the database's tree must be as the tree stage built it, up to Vt swaps (the list in the repository was written from run 16's) |

Each stage runs at a thread count fixed in the `Makefile` (8 to the shift
hold repair, 14 for global and detailed route, 10 for the ECO), because the
placer, the repair and the router give another layout at another count.
`THREADS` (default 8) sets the jobs of signoff, the views and the own checks.

`.ci/run` installs what it needs and runs `make ci`.

## Open items

`signoff/pending` is empty: every sign-off check and own check passes on
run 20. The runs that closed the last items are in [run 17](runs/run17.rst),
[run 16](runs/run16.rst) and [run 15](runs/run15.rst).

- core_clk insertion: closed in run 17 (335.0 ps at SS against 350, skew
  63.3 ps; run 16: 420.4 and 70.1 ps). Three tree designs (runs 11 to 13)
  had left it over the limit. Run 17 keeps the tree design of runs 14 to 16 and sets its
  balance cells again from the extracted wires of run 16's routed tree, so
  that every sink moves 80 ps earlier (`flow/clock_balance.tcl`, applied by
  `flow/route.tcl` ahead of the detailed route). The list names cells of
  the tree that the tree stage builds and must be written again
  (`make clock-balance`) from a routed database of any new tree. The
  tree stage alone still balances to its latest branch on estimated wires.
- The balance list is chosen at SS alone. Its shift is not uniform at FF,
  where the route's hold repair added 429 buffers (44 um2).
- Hold at FF: the ECO leaves 6 ps in both modes (+6.2 ps functional and
  +6.3 ps shift in run 19, against +3.0 and +3.4 in run 17), for a top that
  times the block flat. No flat timing of a top with this block was run.
- Routing and DRC: clean in run 20 (signoff `routing` and `drc`). The
  ECOs' routes keep no corner or end-of-line spacing against held
  wiring: in run 16 `flow/eco_patch.tcl` mended four corner-spacing
  violations with 10 nm line-end extensions, run 19's ECO routed 53
  nets and left none after three clean-up rounds, and in run 20 six rounds
  around both ECOs' nets left one, which a line-end extension mended. The same clock changes made in the ECO on a routed
  database (run 17's first try) left 211 violations and were stopped.
- Slew (signoff `electrical`): closed in run 15 by repairing nets on the
  global routes to 35% below the limit (worst 293.7 ps). Release 1.0
  (run 14) had 26 to 60 pins over, worst 362 ps.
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
- Chunk loss: `+test=chunks` finds a chunk lost from the free list only
  once about 65 of them stop the block or hold back the largest datagram,
  because `FREE_CHUNKS` counts a lost chunk as free. It drives dropped
  datagrams at the full header rate; a full set or a shortage of chunks
  meeting a pop in the same way goes through the same registers, but no
  run aims at it.
- Eviction wait: `doc/plan.rst` (Eviction) bounds it from the RTL, with a
  term that the lane sets (the last beat of a fragment in flight in the
  victim's set). No test drives the worst case. It holds only under the
  condition on `TIMEOUT` that `doc/interface.rst` (Eviction) states.
- Three mutants survive that cannot be seen at the ports (idle macro reads,
  unused free-list bits, and a parser wait that the lane FIFO's matched
  synchronizers never exercise); `tb/README.rst` gives the reasons. Checks
  bound into the macro models catch the first two, but signoff does not
  accept a bench that reaches inside the design, so they are not used.
- The bench runs only at the built depth; depths 8 and 12 rest on the plan's
  derivation.

Run 14: placement to sign-off with the scan ports repaired, shift timed behind the clock gates, useful skew on the link file and an ECO clean-up
==========================================================================================================================================

Run 14 reuses run 13's synthesis, floorplan, grid and global placement
(their inputs did not change) and runs again from placement. Stages to
global route ran with 8 threads, detailed route with 14. Timing is at SS on
the functional constraints unless a line says otherwise.

What changed, and why
---------------------

Each change answers a miss of run 13's sign-off run.

* **Scan ports in net repair** (electrical, 179 to 212 slew misses).
  ``repair_design`` ran with ``scan_mode`` and the scan inputs under the
  functional case analysis and passed over their nets. Every net repair
  (placement, tree, global route) now frees ``scan_mode``, ``scan_en`` and
  ``scan_in*`` while it runs (``flow/scripts/repair.tcl``).
* **Shift timing behind the clock gates** (shift hold, -79.9 ps). The kit's
  clock gate arc carries the condition ``(ENA) + (!ENA * SE)``; with
  ``scan_en`` held at 1, OpenSTA passes no edge through it and every
  register behind a gate is untimed in shift. signoff times them from
  copies of the sequential libraries without that condition. On run 13's
  routed database, in one SS session, shift hold read -8.1 ps with the
  kit's files and -79.9 ps with the copies, which is sign-off's figure to
  the 0.1 ps. ``flow/scripts/icg_liberty.sh`` makes the same copies (equal
  to signoff's by ``cmp`` for all nine libraries), and the shift hold
  repairs after the tree and on the global routes, the shift ECO and the
  hand-off comparison read them.
* **Constraints read after the wire estimate.** The port budgets' helper
  picks its reference register when the constraints are read. The tree,
  global route and ECO sessions now estimate or read the wires first.
* **Shift ECO one corner a session.** With both corners loaded the helper
  picked another reference register than sign-off (on run 13,
  ``g_select[1].last_emitter_copy_q`` in place of ``eg_data[204]``).
  ``flow/eco_shift.tcl`` times shift hold at SS and at FF, each alone
  (``flow/scripts/one_corner.tcl``), and adds delay cells to the ECO's list.
* **Useful skew on the link file's read clock** (setup -28.1 ps). The read
  clock was padded 64 ps past the chunk SRAMs' clocks on the worst path,
  while its read address had 56.6 ps to spare. The balance now brings that
  branch to 30 ps ahead of the latest branch, within 10 ps.
* **ECO rule clean-up** (routing 7 corner-spacing violations, drc 4 M3.S.6
  markers). The router keeps no corner spacing between its new wires and
  held ones. ``flow/eco_clean.tcl`` runs the router's rule check around the
  ECO's nets and routes both nets of each violation again, in rounds. On
  run 13's final database: round 1 found the six violations that sign-off
  had reported beside ECO nets and routed their 12 nets (3 minutes, no
  router violation); round 2 found 3 new ones on one of those nets and
  routed 4 nets; round 3 found none. Check and route need sessions of their
  own: a route after a check in one session routed every net (32 GB,
  9 minutes for a tenth of its first pass), and the trial was stopped.
* **Setup margin at global route.** After the first global route of this
  run, setup was -14.9 ps with 197 endpoints within 30 ps, from the link
  file, the writer, the context SRAM and the lane reset registers, and run
  13 had lost 40 ps from these estimates to extracted wires. The repair at
  global route now takes a margin of 25 ps; global route was run again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - cells
     - SLVT
   * - placement
     - -3.8 ps / -0.01 ns
     - -11.8 ps
     - 71,273
     - 15.1%
   * - tree, before repair
     - -519.8 ps / -29.9 ns
     - -49.3 ps
     - 75,756
     - 20.2%
   * - tree, after repair (12,491 hold buffers)
     - -12.0 ps / -0.02 ns
     - +3.0 ps
     - 88,336
     - 17.4%
   * - shift hold after the tree, with the gated registers timed
     - (shift) -77.4 ps before, 554 hold buffers
     - (shift) +3.0 ps
     - 88,890
     - 17.2%
   * - first global route
     - -30.7 ps / -0.90 ns
     - -0.9 ps
     - 88,890
     - 17.2%
   * - repair with a setup margin of 0 and a new route (first try, kept aside)
     - -14.9 ps / -0.06 ns
     - +9.2 ps
     - 90,392
     - 17.0%
   * - repair with a setup margin of 25 ps (1,492 hold buffers, margin 15 ps) and a new route
     - +2.6 ps / 0
     - +8.7 ps
     - 90,416
     - 17.0%
   * - shift hold on the global routes (70 buffers)
     - (shift) +5,482.7 ps
     - (shift) +8.6 ps
     - 90,486
     - 17.0%

Placement buffered 333 inputs and 335 outputs and gave each tie load its own
cell (353 low, 10 high), as in run 13; freeing the scan ports added 32 cells
to placement's repair. Global routing had no overflow (24.1% of the
resources used) and the antenna check found no violation.

The core tree's branches as built ran from 127.4 to 377.1 ps (median
289.7 ps, 747 branch drivers with the lanes'); balancing took the target to
380.3 ps with 1,131 delay cells. The link file's read clock buffer came to
341.7 ps on the placement estimate, 19 to 20 ps ahead of the chunk SRAMs'
(359.0 to 361.1 ps). The latest branch, a split gate with 2 registers, sits
18 ps above the next one and sets the target.

In shift, the tree repair's session now sees the registers behind the clock
gates: 549 endpoints failed hold by up to 77.4 ps before repair, against
none in run 13, whose session left those registers untimed.

Detailed route
--------------

The router (14 threads) went 30,624, 5,699, 3,726, 198, 10, 1, 1 and 0
violations, in 95 minutes with a peak of 40.7 GB.

ECO
---

On the flow's own extraction the routed database read setup -106.1 ps
(TNS -12.1 ns), against +2.6 ps on the functional repair's global-route
estimate, and hold +1.5 ps at FF. The worst path showed the cause:

::

  u_core.u_writer.queue_valid_q[0]$_SDFFE_PP1P_/CLK   350.7 ps
  .../QN (SDFHx1_ASAP7_75t_L)                          413.9
  hold20075/Y (HB4xp67_ASAP7_75t_L)             91.6   505.5
  ... 27 stages ...
  u_core.u_chunks.u_chunk2/addr_in[6]                 1334.4
  slack                                               -106.1 ps

``hold20075`` was not in the functional global route's database: the shift
hold repair on the global routes (``flow/grt_shift.tcl``, 70 buffers), which
sees only shift setup at ten times the period, had put it on the output of
a flop whose net also feeds the chunk, link, emitter and lookup units. The
same start point led the next four groups of failing endpoints (52, 4, 243
and 6 endpoints, down to -33.4 ps). The first ECO pass, without a remedy,
ended at -72.4 ps after 403 Vt swaps; it served as a test of the new ECO
stages and was not taken further.

The ECO now removes every hold buffer that the shift repair added after
the functional global route (listed by ``flow/eco_grt_cells.tcl``), and the
shift ECO mends shift hold at the failing scan inputs alone:

::

  eco: extracted slack at the start: setup -106.1 ps, hold 1.5 ps
  eco: 70 shift hold buffers of the global route removed; slack now: setup -19.7 ps, hold -1.0 ps
  eco: setup round 1: 35 endpoints under 5.0 ps, 46 cells to SLVT, worst setup now -7.0 ps
  eco: upsize round 1: 1 endpoints under 5.0 ps, 3 cells resized, worst setup now 1.5 ps
  eco: hold round 2: 1 endpoints of core_clk under 3.0 ps at corner 'fast', 1 delay cells, worst hold now 3.6 ps
  eco_shift: SS: 0 delay cells for shift hold        (hold scan_clk +16.3 ps)
  eco_shift: FF: 3 delay cells for shift hold        (hold scan_clk -2.4 ps before, +3.6 ps after)
  eco_apply: 45 cells swapped, 3 resized, 70 buffers removed, 9 delay cells
  eco_apply: 94 nets to route, 92745 nets held       (77, 5, 5, 0 violations)
  eco_clean: round 1: 23 boxes, 378 violations, 11 of them on ECO nets, 19 nets to route again
  eco_clean: round 2: 7 boxes, 193 violations, 4 of them on ECO nets, 8 nets to route again
  eco_clean: round 3: 3 boxes, 46 violations, 1 of them on ECO nets, 2 nets to route again
  eco_clean: round 4: 1 boxes, 10 violations, 0 of them on ECO nets, 0 nets to route again

The violations that the rule check finds away from the ECO's nets (378 in
the first round's boxes) are the check's own view of the main route, which
the router ended with 0; they are left as the router left them and judged
by sign-off's routing check. The upsizing is new in this run: where a
failing path has no LVT cell left, each of its cells tries its larger
drives, and a resized cell's nets are routed again with the others held.

After fill and extraction the flow read setup +0.7 ps (TNS 0) and hold
+3.8 ps at both corners in the functional mode, with 226,496 instances
including fill (SLVT 15.0% of them).

Sign-off run on the first final database
----------------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` from a clean checkout of
c5144d3 (the flow of b2340c8 and a pending list with the own clock check's
row only), with ``build/`` linked to this run's folder; no stage was rebuilt.

::

  SIGNOFF FAIL fre (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  crossings    10 of 10 items passed
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 60 pins over; worst _060627_/A 0.3621 ns (at most 0.32), clock_split346/SE 0.3599 ns (at most 0.32)
          fail slew/func/TT: 26 pins over; worst clock_split346/SE 0.3608 ns (at most 0.32), clock_split345/SE 0.3603 ns (at most 0.32)
          fail slew/func/FF: 35 pins over; worst clock_split346/SE 0.3672 ns (at most 0.32), clock_split345/SE 0.3666 ns (at most 0.32)
          (the same three lines in shift)
  PASS  slack        39 of 39 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed

.. list-table:: figures of this run (signoff's report.json)
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup, func SS / TT / FF
     - -28.1 / +133.6 / +180.4 ps
     - +0.7 / +120.1 / +165.8 ps
   * - hold, func SS / TT / FF
     - met
     - +22.9 / +16.9 / +3.8 ps
   * - hold, shift SS / TT / FF
     - -79.9 / -63.2 / -59.2 ps
     - +29.4 / +16.9 / +3.8 ps
   * - slew misses (func SS)
     - 212 pins, worst 0.87 ns
     - 60 pins, worst 0.362 ns
   * - routing and DRC
     - 7 corner-spacing violations, 4 M3.S.6 markers
     - 0 and 0
   * - static IR drop
     - VDD 2.44%, VSS 2.76%
     - 2.76% (17.4 mV, worst rail)
   * - power (TT)
     - 117.6 mW
     - 117.6 mW (macros 94.4 mW)
   * - placed cells, utilisation
     - 90,052
     - 90,425, 60.5%

The pins over the slew limit lie on the scan enable's branches to the split
clock gates' SE pins, on gate enables and on a few long flop outputs and
wires driven by BUFx24 repair buffers. Repaired on the estimates with a
margin of 10 to 20 ps, they came out 1 to 42 ps over on the extracted wires.

Own checks of the same run
--------------------------

``make -k checks`` after the sign-off run, on signoff's extraction: scan
shift 33 passed, four-state simulation 10 passed, clock figures 91 passed
and 1 failed, SLVT share 2 passed (17.1% of 90,062 logic cells), scan hold
proof 8 passed; the per-lane report is complete at SS, TT and FF.

::

  pass SS func core_clk skew 64.4 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  FAIL SS func core_clk insertion 396.1 ps (limit 350.0), earliest 331.7 ps
  pass FF func core_clk skew 52.3 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  pass FF func core_clk insertion 274.6 ps (limit 350.0), earliest 222.2 ps

.. list-table:: lanes, functional mode, extracted (own check)
   :header-rows: 1

   * - lane
     - SS capture skew / insertion / spread (ps)
     - FF capture skew / insertion / spread (ps)
   * - 0
     - 4.2 / 216.3 / 6.2
     - 4.0 / 144.3 / 4.5
   * - 1
     - 4.2 / 216.4 / 8.7
     - 3.9 / 138.9 / 5.9
   * - 2
     - 4.0 / 222.9 / 16.4
     - 3.6 / 146.2 / 9.1
   * - 3
     - 3.7 / 215.0 / 10.4
     - 3.3 / 141.7 / 6.4

The spread grew from 3.6 to 4.0 ps in run 13 to 6.2 to 16.4 ps; the cause
was not looked into, and every lane stays within the 120 ps limit.

Run 14b: slew repair in the ECO (stopped)
-----------------------------------------

The ECO gained a slew step on the extracted wires: the timer's own slew
report lists the pins over the limit, their drivers take a drive two steps
larger, and a driver with none larger (four BUFx24 repair buffers on long
scan-enable wires) gets a BUFx6f in front of its far loads. It ran on a
copy of this run's routed database, with the rest of the ECO unchanged:

::

  eco: slew round 1: 68 pins over, 12 drivers, 12 resized, worst setup now -7.0 ps
  eco: slew: 0 pins over the limit after 8 cells resized and 4 buffers added
  eco: upsize round 1: 1 endpoints under 5.0 ps, 3 cells resized, worst setup now 1.5 ps
  eco: 6 delay cells; slack now: setup 1.5 ps, hold 3.6 ps
  eco_apply: 45 cells swapped, 11 resized, 70 buffers removed, 4 slew buffers, 9 delay cells
  eco_apply: 132 nets to route, 92711 nets held   (356, 39, 28, 7, 7, then 1 for 11 iterations)
  eco_clean: round 1: 5 boxes, 936 violations, 49 of them on ECO nets, 58 nets to route again
  eco_clean: round 2: 5 boxes, 701 violations, 38 of them on ECO nets, 39 nets to route again

The split scan-enable nets are long, and every one of them routed again
met held wires at many corners: the clean-up went 49, then 38 violations
on ECO nets, against 11, 4, 1 and 0 without the slew step. The run was
stopped in its third round to land release 1.0 from run 14; it has no
final database and no sign-off run. The in-memory figure of 0 pins over
rests on nets without extracted wires for the new buffers' nets.

Next: keep the long nets' held wiring and route only the new buffer's
output net (its loads are the far ones), or repair the scan enable's slew
before detailed routing with a larger margin on its nets.

Release 1.0
-----------

Release 1.0 is commit c5144d3 (tag ``release-1.0``) with this run's
database. From a clean checkout of it, with ``build/`` linked to this
run's folder:

* ``make signoff THREADS=14 SIGNOFF_ARGS=--record``: **SIGNOFF FAIL**, 27
  passed, failed: electrical (above); the own checks then failed only the
  core_clk insertion figure. 37 minutes for the whole target, 21 of them
  for the sign-off run. ``runs/signoff.csv`` holds its figures.
* ``make views THREADS=2``: every view was written. The pin order of the
  abstract and the database passed 16 of 16; the hand-off constraints gave
  the same slacks as the working ones in all six mode and corner cases
  (equal to sign-off's figures above), and failed once on the bad case; the
  per-lane report is complete. About 25 minutes, beside the release run.

::

  mode           setup   hand-off     setup TNS     hand-off        hold   hand-off      hold TNS     hand-off
  func  SS       0.651      0.651         0.000        0.000      22.905     22.905         0.000        0.000
  func  TT     120.133    120.133         0.000        0.000      16.948     16.948         0.000        0.000
  func  FF     165.823    165.823         0.000        0.000       3.762      3.762         0.000        0.000
  shift SS    5501.314   5501.314         0.000        0.000      29.448     29.448         0.000        0.000
  shift TT    5583.853   5583.853         0.000        0.000      16.948     16.948         0.000        0.000
  shift FF    5634.463   5634.463         0.000        0.000       3.762      3.762         0.000        0.000
  all agree

  lane 0 SS: insertion 196.4 ps, skew 4.2 ps, spread 6.2 ps, setup slack 561.6 ps, hold slack 448.8 ps, over 72 capture flops
  lane 1 SS: insertion 200.2 ps, skew 4.2 ps, spread 8.7 ps, setup slack 562.4 ps, hold slack 445.5 ps, over 72 capture flops
  lane 2 SS: insertion 198.9 ps, skew 4.0 ps, spread 16.4 ps, setup slack 553.2 ps, hold slack 446.3 ps, over 72 capture flops
  lane 3 SS: insertion 197.6 ps, skew 3.7 ps, spread 10.4 ps, setup slack 560.0 ps, hold slack 446.6 ps, over 72 capture flops

The per-lane report's insertion counts from the lane clock port in the late
analysis; the own clock check's lane insertion (215.0 to 222.9 ps) is the
latest arrival over the lane's 2,164 registers.
* ``signoff run signoff/fre.toml --release -j 6 --out
  /var/cache/fre-run14/signoff_release``, once, beside the views, in 45
  minutes: ``SIGNOFF FAIL fre (not signed off): 28 passed; failed:
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults``.
  The failing items are the same six slew items as in the plain run.

CI: ``env HOME= CI=true bash .ci/run`` on clean clones passed 21 of 21 on
the release commit c5144d3, on 406ae3c and on d06ecfb.

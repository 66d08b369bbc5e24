Run 17: core_clk balance cells set again from the extracted tree, ahead of the detailed route
=========================================================================================

Run 17 reuses run 16's stages up to the global route (their inputs did not
change). The core_clk balance cells are set again on the global routes,
hold is repaired there, and the design is routed, taken through the ECO,
filled and streamed. The detailed route ran with ``THREADS=14`` and the ECO
with ``THREADS=10``, as in run 16. Timing is at SS on the functional
constraints unless a line says otherwise.

Diagnosis
---------

Per-sink latencies on run 16's signoff database and SS SPEF, split by
stage (own session, the clock check's definition of latency):

::

  latest sink, u_core.u_egress.g_entry[2].entry_q[45]/CLK, 420.4 ps
    mux 25.2, root 26.1, feed3 23.9, feed wire 66.1, trunk3 48.7, branch wire 30.6, branch24 34.4,
    clock_balance741 HB4xp67 66.2, clock_balance1311 HB3xp67 65.7, clock gate 17.5
  earliest sink, u_lane0_fifo.head_word_q[223]/CLK, 350.3 ps
    mux 25.2, root 26.1, feed0 24.0, feed wire 19.0, trunk0 38.2, branch wire 20.1, branch0 36.7,
    clock_balance1066 HB4xp67_L 69.4, clock_balance1516 BUFx4 27.6, gate and two tree buffers 50.8

The balance cells took 86.2 ps a sink on average. Without them the 9,714
clock pins lay between 205.8 and 334.2 ps, save the two registers of one
clock gate (``clock_split398``, ``eg_data[131]`` and ``eg_data[135]``) at
358.9 and 366.4 ps. That gate had no balance cell and set the balance
target: the tree builder had put two levels of BUFx12f below it for two
registers 39 um apart, and its sinks came 30 ps after any other. Every other
branch was padded up to that target on estimated wires, and the routed
wires then spread them from 350 to 420 ps. Trunks 1 and 3 arrive 45 ps
after trunks 0 and 2 (feeds of about 200 um against 60 um), so the late
side is set by the tree, and the insertion by the padding above it.

Changes
-------

* ``scripts/clock_balance.tcl`` (``make clock-balance``) was written anew.
  On the extracted SS timing of a routed database whose tree is as the tree
  stage built it (up to Vt swaps), it finds each branch driver's chain of
  balance cells and measures, one cell at a time, the step that every size
  (HB4xp67, HB3xp67, HB2xp67, HB1xp67, BUFx4, BUFx2) in SLVT and LVT gives
  at the driver's latest sink; a removed cell's step is its own delay. The
  steps are taken to add up. For each driver it picks the setting that
  moves its sinks by the same amount, 80.4 ps, so that the latest sink lands
  on 340 ps and register-to-register skew stays as it was, within 3 ps and
  with 2 ps charged for each change that needs a new route. A gate of at
  most four registers that stays after 340 ps with no balance cell left
  loses the tree buffers below it. On run 16 it chose 748 removals (745
  balance cells and the three buffers below ``clock_split398``), 342
  resizes and 10 Vt swaps, and predicted skew 70.2 ps, insertion 337.2 ps
  and earliest 267.0 ps over the other drivers' sinks. It took 173 s; run
  again on the same inputs, it wrote the same list. It fails on a missing
  or empty SPEF and on a file that is not a database (tried on this run).
* ``flow/route.tcl`` applies ``flow/clock_balance.tcl`` to the global-route
  database, legalises the resized cells with every other cell locked, routes
  globally anew, repairs hold with the margin and delay cells of
  ``flow/grt.tcl`` (429 buffers for 430 endpoints; worst hold went from
  -4.4 to +3.4 ps on the second global route's estimate), routes globally again, and then
  routes in detail.
* ``flow/eco.tcl`` no longer touches the tree. ``flow/eco_apply.tcl`` drops
  the name of a net that a second removed buffer in a row took away.

Tries that were stopped
-----------------------

* **17a, the changes in the ECO on run 16's routed database.** The timing
  session routed the 414 clock nets of the changes with every other net
  held, and read setup -65.9 ps and hold -14.8 ps at the start, +18.6 and
  +3.1 ps after 51 Vt swaps, 9 resizes and 217 delay cells. The apply step
  routed 859 nets. The clean-up then found 211 violations on ECO nets
  (97 corner spacing, 42 end-of-line keep-out, 8 end-of-line spacing, 7
  metal spacing, shorts), most between the routed branch nets and held
  wiring, and 155 after its first round. It was stopped in its third round.
* **The same changes on the global routes with an incremental global
  route.** The estimate from the database then had wires only for the nets
  that the incremental route touched: the feed and trunk nets read no wire
  delay, the link file's read clock came 90 ps early, and hold repair put
  424 buffers in on those figures. It was stopped before the detailed
  route, and the stage now routes globally anew, as ``flow/grt.tcl`` does.

Route and ECO
-------------

::

  route: clock balance: 10 Vt swaps, 342 resizes, 748 cells removed
  [INFO RSZ-0046] Found 430 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 429 hold buffers.
  global route: 0 overflow before and after the repair
  detailed route: 0 violations at the end, 863,063 um; the stage took 97 min
  eco: extracted slack at the start: setup -93.5 ps, hold 0.8 ps
  eco: 1 shift hold buffers of the global route removed, 583 kept with 10 ps of setup slack or more; slack now: setup -15.3 ps, hold 0.8 ps
  eco: 39 cells to SLVT; slack now: setup 2.2 ps, hold 0.8 ps
  eco: 2 cells upsized; slack now: setup 4.5 ps, hold 0.8 ps
  eco: 4 delay cells; slack now: setup 4.5 ps, hold 3.0 ps
  eco_shift: SS: 0 delay cells, FF: 1 delay cells for shift hold
  eco_apply: 39 cells swapped, 2 resized, 1 buffers removed, 0 slew buffers, 5 delay cells
  eco_apply: 15 nets to route, 93146 nets held
  eco_clean: round 1: 4 boxes, 289 violations, 1 of them on ECO nets, 2 nets to route again
  eco_clean: round 2: 1 boxes, 125 violations, 0 of them on ECO nets, 0 nets to route again
  eco_patch: the clean-up left no violation on ECO nets

The 583 kept buffers named ``hold*`` are the shift repair's and this
route's hold buffers; the ECO takes out only those on a functional path
with less than 10 ps of setup slack, and it took out one, as in run 16.
The violations in the clean-up boxes that involve no ECO net are the
rule check's markers at its tiles' edges; signoff's routing check, which
leaves those out, passed.

Sign-off run
------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on d974292, with
``build/`` linked to this run's folder; no stage was rebuilt. It took 25
minutes with the own checks.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed

Worst paths (signoff's reports):

::

  setup SS  +5.6 ps  u_core.u_links.u_link (read clock) -> u_core.u_chunks.u_chunk2 (address)
  hold FF   +3.0 ps  u_lane1_fifo.head_word_q[232] -> u_merge.skid_q[234]

.. list-table:: against run 16, signoff figures
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - setup func SS / TT / FF
     - +6.4 / +132.8 / +179.0 ps
     - +5.6 / +143.9 / +188.5 ps
   * - hold func SS / TT / FF
     - +24.1 / +15.2 / +2.3 ps
     - +23.3 / +16.8 / +3.0 ps
   * - hold shift SS / TT / FF
     - +27.7 / +16.4 / +3.4 ps
     - +29.2 / +17.6 / +3.4 ps
   * - worst slew SS / TT / FF
     - 292.4 / 289.5 / 293.7 ps
     - 283.3 / 283.1 / 287.4 ps
   * - routing and DRC
     - 0 and 0
     - 0 and 0
   * - static IR drop, power
     - 2.76%, 117.7 mW
     - 2.75%, 116.9 mW
   * - placed cells, cell area
     - 91,119, 14,650 um2
     - 90,747, 14,610 um2

Release run and CI
------------------

``signoff run signoff/fre.toml --release -j 8`` on b7999d4 (this record's
first commit), with the same ``build/`` link and its own ``--out``, took 25
minutes:

::

  PASS  record       22 of 22 items passed
  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commit is tagged ``release-1.2``. ``.ci/run`` with an empty home folder
on a clean clone of b7999d4 passed 21 of 21 in 12 minutes, beside the
release run.

Own checks of the same run
--------------------------

``make -k checks`` after the sign-off run: scan shift 33 passed, four-state
simulation 10 passed, clock figures 92 passed and 0 failed, SLVT share 2
passed (16.3% of 90,384 logic cells), scan hold proof 8 passed; the per-lane report is complete at SS,
TT and FF.

::

  pass SS func core_clk skew 63.3 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  pass SS func core_clk insertion 335.0 ps (limit 350.0), earliest 271.7 ps
  pass FF func core_clk skew 64.0 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  pass FF func core_clk insertion 252.6 ps (limit 350.0), earliest 188.6 ps

.. list-table:: core_clk, functional mode, extracted (own check)
   :header-rows: 1

   * - run
     - SS skew / insertion / earliest (ps)
     - FF skew / insertion (ps)
   * - 14
     - 64.4 / 396.1 / 331.7
     - not recorded here
   * - 15
     - 84.6 / 420.4 / 335.8
     - 74.0 / 299.7
   * - 16
     - 70.1 / 420.4 / 350.3
     - 69.7 / 299.7
   * - 17
     - 63.3 / 335.0 / 271.7
     - 64.0 / 252.6

The generator's prediction on run 16's wires was 70.2 / 337.2 / 267.0 ps at
SS; the new detailed route of every net came out 2 ps earlier at the latest
sink and 5 ps later at the earliest.

Lanes at SS (own check, functional mode): capture skew 3.6 to 4.4 ps, lane
clock insertion 212.3 to 220.2 ps, pin-to-D minus pin-to-CK spread 4.6 to
17.9 ps (per-lane report: capture insertion 195.3 to 200.1 ps, setup slack
548.5 ps or more, hold slack 445.4 ps or more over the 72 capture flops).

Open
----

* The steps are measured at SS alone. At FF the removed and resized cells'
  delays scale otherwise, so the shift is not uniform there; the route's
  hold repair took that up (429 buffers, 44 um2) and the ECO found
  hold +0.8 ps at FF at its start.
* ``flow/clock_balance.tcl`` names the cells of the tree that the tree stage
  builds. A new tree needs the list written again from a routed database of
  that tree (``make clock-balance``), and ``flow/route.tcl`` stops on a name
  it does not find or on a cell that is not as the tree stage built it.
* The tree stage still balances to the latest branch on estimated wires,
  so a database after the tree stage alone shows the old insertion; the
  figures above hold only after ``flow/route.tcl``.

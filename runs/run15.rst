Run 15: slew repaired on the global routes with a margin from run 14's extracted wires
======================================================================================

Run 15 reuses run 14's synthesis, floorplan, grid, placement, clock tree and
shift hold repair (their inputs did not change) and runs again from global
route. Global route ran with 14 threads, detailed route with 14. Timing is
at SS on the functional constraints unless a line says otherwise.

Diagnosis: slew on run 14's extracted wires against its estimates
------------------------------------------------------------------

Run 14's sign-off run failed ``electrical`` alone, on 60, 26 and 35 pins over
the kit's 320 ps slew limit at SS, TT and FF. Four sessions on run 14's
databases listed the slew at every pin (``report_check_types -max_slew``
below a limit of 0.24 ps): the final database with signoff's parasitics,
with the flow's own extraction, the routed database before the ECO with its
extraction, and the global routes before detailed routing with their
estimate.

::

  pins over 320 ps (SS)        signoff 60, flow extraction 60, before the ECO 60, global routes 0
  pins over 260 ps (SS)        signoff 361, flow extraction 361, before the ECO 361, global routes 97

  pin                          signoff   global routes
  _060627_/A                   362.1     282.4
  clock_split346/SE            359.9     241.9
  clock_split230/SE            344.4     290.0
  u_core.u_parse.data_q[81]/QN 343.2     303.0
  clock_split20/ENA            333.6     277.4

The flow's extraction equals signoff's at every pin, and the ECO made none
of the misses: all 60 were there on the routed database. Against the
global-route estimate that the last net repair saw, the extracted slew was
5 to 49% higher (median 20%) at the 106 pins over 300 ps. Every pin that came
out over 320 ps had read more than 220 ps on the estimate; the repair's
margin of 10% (288 ps) let them through.

The worst net, ``net5186`` (``clock_split346/SE`` and 27 other loads), is a
scan enable branch: ``load_slew5187`` (BUFx24) at (209, 37) drives 19 clock
gates' SE pins and 9 scan flops spread over 80 by 53 um, on 177 um of wire
(45 um of M2, 77 um of M3, 16 um of M4 and 39 um of M6). Its wire capacitance
was 30.8 fF on the estimate and 35.9 fF extracted, but its far pins' slew
went from 247 to 367 ps while the driver's stayed at 23 ps: the wire's
resistance on M2 and M3 sets it.

What changed, and why
---------------------

* **Slew margin at global route.** ``flow/grt.tcl`` repairs nets to 35%
  below the limit (208 ps), under the lowest estimate that came out over
  the limit in run 14, with a capacitance margin of 20%.
* **No wire length limit at global route (first try stopped).** The first
  try also applied the placement's 80 um wire length limit. Its repair put
  1,352 buffers on 867 nets, and wire buffers on the path from ``eg_ready``
  to a clock gate's enable left setup at -6.2 ps (2 endpoints) after the
  setup repair, against +2.6 ps in run 14; the tool warned that wires
  shorter than 151 um only gain delay from such buffers (RSZ-0065). It was
  stopped before detailed routing. On run 14's global routes, trial
  sessions of the repair alone had given 645 buffers on 246 nets with the
  30% margin and no change of the worst path, and 1,313 buffers on 856 nets
  and 7.9 ps more on the worst path with the wire limit.
* **ECO: shift hold buffers kept where they cost no setup.** The ECO took
  out every hold buffer that the shift repair had put on the global routes
  (run 14's HB4 on a functional net had cost 106 ps of setup). In this run
  that repair put 155 buffers (70 in run 14), and taking all of them out
  took functional hold at FF from -11.5 to -32.8 ps; three rounds of delay
  cells (237) left -8.7 ps, with setup at +6.1 ps after 37 SLVT swaps. That
  first ECO was stopped in its apply step. The ECO now takes out only the
  buffers through which a functional path has less than 10 ps of setup
  slack, and runs up to eight rounds of delay cells.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - cells
   * - first global route (as run 14)
     - -30.7 ps / -0.90 ns
     - -0.9 ps
     - 88,890
   * - repair (slew margin 35%: 510 slew misses, 341 cells resized, 416
       buffers on 171 nets; setup margin 25 ps; 1,578 hold buffers, margin
       15 ps) and a new route
     - +0.7 ps / 0
     - -11.9 ps (FF, link file write data)
     - 90,907
   * - shift hold on the global routes (155 buffers)
     - (shift) +5,496.8 ps
     - (shift) +1.1 ps
     - 91,062

Global routing had no overflow (24.2% of the resources used) and the
antenna check found no violation. The hold repair at global route met its
15 ps margin (+15.0 ps), but after detailed placement and the new global
route the link file's write data read -11.9 ps at FF (run 14: +8.7 ps);
the ECO's delay cells take such pins.

Detailed route
--------------

The router (14 threads) went 31,391, 5,683, 4,202, 195, 21, 13, 12, 12 and
0 violations, in 95 minutes with a peak of 40.3 GB.

ECO
---

On the flow's own extraction the routed database read setup -94.4 ps and
hold -11.5 ps at FF. As in run 14, the worst setup path ran through one
hold buffer of the shift repair; it was the only one with less than 10 ps
of functional setup slack:

::

  eco: extracted slack at the start: setup -94.4 ps, hold -11.5 ps
  eco: 1 shift hold buffers of the global route removed, 154 kept with 10 ps of setup slack or more; slack now: setup -11.5 ps, hold -11.5 ps
  eco: setup round 1: 34 endpoints under 5.0 ps, 37 cells to SLVT, worst setup now 6.1 ps
  eco: slew: 0 pins over the limit after 0 cells resized and 0 buffers added
  eco: hold round 1: 51 endpoints of core_clk under 3.0 ps at corner 'fast', 51 delay cells, worst hold now -4.6 ps
  eco: hold round 2: 6 endpoints of core_clk under 3.0 ps at corner 'fast', 6 delay cells, worst hold now 3.1 ps
  eco: 57 delay cells; slack now: setup 6.1 ps, hold 3.1 ps

No pin was over the slew limit on the extracted wires of the detailed
route, so the ECO's slew step changed nothing.

The shift ECO found shift hold at +24.4 ps at SS and +1.5 ps at FF, and
put 2 delay cells at FF (then +3.1 ps). The apply step and the clean-up:

::

  eco_apply: 37 cells swapped, 0 resized, 1 buffers removed, 0 slew buffers, 59 delay cells
  eco_apply: 113 nets to route, 93421 nets held       (139, 36, 30, 12, 12, 0 violations)
  eco_clean: round 1: 2 boxes, 921 violations, 22 of them on ECO nets, 29 nets to route again
  eco_clean: round 2: 3 boxes, 398 violations, 6 of them on ECO nets, 8 nets to route again
  eco_clean: round 3: 2 boxes, 197 violations, 14 of them on ECO nets, 7 nets to route again
  eco_clean: round 4: 2 boxes, 112 violations, 2 of them on ECO nets, 3 nets to route again
  eco_clean: round 5: 1 boxes, 53 violations, 3 of them on ECO nets, 5 nets to route again
  eco_clean: round 6: 1 boxes, 79 violations, 4 of them on ECO nets, 6 nets to route again
  eco_clean: left to sign-off: found 4

The clean-up did not converge, unlike run 14's (11, 4, 1, 0). Every
violation left lies in one patch of u_parse's data_q wiring, between
(207, 119) and (230, 130) um, on the ECO nets ``net3470`` and ``_056912_``
and their held neighbours, and each round's reroute met other held wires
there:

::

  eco_clean: round 6: Corner Spacing between _030639_ and _056912_
  eco_clean: round 6: Corner Spacing between net3470 and u_core.u_parse.data_q\[80\]
  eco_clean: round 6: Corner Spacing between net2601 and net3470
  eco_clean: round 6: Corner Spacing between net3470 and u_core.u_parse.data_q\[160\]

After fill and extraction the flow read setup +6.1 ps (TNS 0) and hold
+2.3 ps in the functional mode, with 226,865 instances including fill
(SLVT 15.0% of them).

Clean-up tried by hand after the sixth round
--------------------------------------------

On copies of the database of the sixth round, with the ECO's own route and
check steps (``flow/eco_clean.tcl``) and hand-written lists of nets; none
of them went into the final database, which is the one ``make final`` made:

* a seventh and eighth round of the same loop: 4, then 12 violations on ECO
  nets;
* every signal net with a terminal within 0.6 um of the four violations
  (134 nets) routed again: the router ended with 29 violations, and the
  check found 185 on those nets, shorts among them;
* the two ECO nets alone: 3 left;
* from there, the three held neighbours alone: 7; and the five nets of the
  three violations together: 7.

The router keeps no corner spacing between its new wires and held ones
(``flow/scripts/eco_hold.tcl``), and this patch is dense enough that any
net routed again meets another held wire. Not yet tried: a clean-up in
which the neighbours stay routed as regular wiring that the router checks
against, rather than held as special wiring.

Sign-off run
------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on c01fc1b, with
``build/`` linked to this run's folder; no stage was rebuilt. The pending
list then held the routing and drc rows of the four violations above and
the own clock check's row; the slew row was taken out, since a first
sign-off run on b34cb7f's pending list had failed ``electrical`` only on
that row ("nothing fails under the pending row").

::

  SIGNOFF OPEN fre (not signed off): 26 passed; open: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (209.30, 120.28) in fre
  OPEN  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M3: 3 ... net2601 and net3470 at 228.087 129.935 um, net3470 and
             u_core.u_parse.data_q[160] at 229.635 129.389 um, net3470 and u_core.u_parse.data_q[80] at 209.295 120.283 um
        fail rules/Corner_Spacing/M4: 1 ... _030639_ and _056912_ at 207.103 119.604 um

.. list-table:: against run 14 (release 1.0), signoff figures
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup func SS / TT / FF
     - +0.7 / +120.1 / +165.8 ps
     - +6.1 / +133.5 / +180.5 ps
   * - hold func SS / TT / FF
     - +22.9 / +16.9 / +3.8 ps
     - +24.1 / +15.2 / +2.3 ps
   * - hold shift SS / TT / FF
     - +29.4 / +16.9 / +3.8 ps
     - +24.4 / +11.1 / +3.4 ps
   * - slew misses SS / TT / FF
     - 60 / 26 / 35 pins, worst 362 ps
     - 0 / 0 / 0, worst 292.4 / 289.5 / 293.7 ps
   * - routing and DRC
     - 0 and 0
     - 4 corner-spacing violations, 1 M3.S.6 marker
   * - static IR drop
     - 2.76%
     - 2.76% (17.4 mV, worst rail)
   * - power (TT workload)
     - 117.6 mW
     - 117.7 mW (macros 94.4 mW)
   * - placed cells, cell area
     - 90,425, 14,573 um2
     - 91,120, 14,650 um2

The worst slew is now 26 to 31 ps under the limit; at TT and FF it is at
``clock_split346/SE``, the pin that read 360 to 367 ps in run 14. ``runs/signoff.csv``
holds the run's figures.

Own checks of the same run
--------------------------

``make -k checks`` after the sign-off run, on signoff's extraction: scan
shift 33 passed, four-state simulation 10 passed, clock figures 90 passed
and 2 failed, SLVT share 2 passed (17.1% of 90,757 logic cells), scan hold
proof 8 passed; the per-lane report is complete at SS, TT and FF.

::

  FAIL SS func core_clk skew 84.6 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  FAIL SS func core_clk insertion 420.4 ps (limit 350.0), earliest 335.8 ps
  pass FF func core_clk skew 74.0 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  pass FF func core_clk insertion 299.7 ps (limit 350.0), earliest 225.7 ps

The tree is run 14's (the clock tree stage did not run again), which read
64.4 ps of skew and 396.1 ps of insertion at SS on run 14's extracted
wires. The rise comes from this run's global and detailed routes of the
tree's nets or from the cells that the new repair resized near them; which
of the two was not found before the session ended, and it is in
``signoff/pending``. signoff's own figures moved the same way: its mean
core_clk arrival at SS rose from 337.7 to 343.3 ps and its clock skew
figure from 155.8 to 182.1 ps (``report.json`` of the two runs), while the
lanes' arrivals stayed within 2 ps.

.. list-table:: lanes, functional mode, extracted (own check)
   :header-rows: 1

   * - lane
     - SS capture skew / insertion / spread (ps)
     - FF capture skew / insertion / spread (ps)
   * - 0
     - 3.9 / 214.5 / 5.0
     - 3.6 / 143.4 / 3.4
   * - 1
     - 4.2 / 217.7 / 8.6
     - 3.8 / 139.8 / 5.8
   * - 2
     - 3.6 / 220.9 / 18.3
     - 3.2 / 144.7 / 9.8
   * - 3
     - 3.6 / 213.4 / 10.3
     - 3.3 / 139.6 / 6.4

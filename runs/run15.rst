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

Run 16: corner patches after the ECO clean-up, LVT balance cells on the early core_clk branches
=============================================================================================

Run 16 reuses run 15's stages up to the detailed route (their inputs did not
change) and runs the ECO again with two changes, then fill and GDS. The ECO
ran with ``THREADS=10``, and the stages before it with 14, so a rebuild
from a clean checkout matches this run only with those counts. Timing is at
SS on the functional constraints unless a line says otherwise.

Diagnosis
---------

**Corner spacing.** Run 15's four violations (three on M3, one on M4) were
read from the final database with the via geometry of the technology LEF.
In each, two line ends on adjacent tracks face each other diagonally, with
an along-track offset of 2 to 8 nm. The M3 rule is 20 nm, the M4 rule
40 nm, and the checker measures the offset on each axis:

::

  M3  net3470 top 120281 (VIA23 pad)   data_q[80] bottom 120283 (VIA34 pad)   across 18 nm, along 2 nm
  M3  net3470 top 129929               net2601 bottom 129937                  across 18 nm, along 8 nm
  M3  data_q[160] top 129389           net3470 bottom 129397                  across 18 nm, along 8 nm
  M4  _030639_ end 207101 (VIA34 pad)  _056912_ end 207104                    across 24 nm, along 3 nm

The ends are legal once they run side by side. An extension of one end by
a few nm along its own track does that. It moves no other wire, and it
needs no reroute, which could only meet other held wiring.

**core_clk skew.** The tree's cells and masters are the same in runs 14
and 15. Per-sink SS arrivals of both runs, from the own check's sessions,
show that the new detailed routes of the NDR feed nets moved whole
quadrants:

.. list-table:: SS func arrivals by feed (own check's definition)
   :header-rows: 1

   * - feed
     - sinks
     - run 14 (ps)
     - run 15 (ps)
     - median shift
   * - core_feed0
     - 2703
     - 340.3 to 396.1
     - 335.8 to 384.6
     - -6.3 ps
   * - core_feed1
     - 2466
     - 350.6 to 387.9
     - 355.4 to 399.2
     - +9.6 ps
   * - core_feed2
     - 2299
     - 331.7 to 383.4
     - 336.5 to 395.5
     - +10.6 ps
   * - core_feed3
     - 2246
     - 336.5 to 390.0
     - 347.8 to 420.4
     - +11.3 ps

``core_feed3_net`` has about the same length (201 um) but 34 vias against
8, and 15.0 fF of coupling against 9.2, from repair-buffer nets routed
beside it on M5. Its wire delay went from 55.4 to 66.1 ps and the slew at
``core_trunk3/A`` from 167 to 199 ps. ``core_feed0_net`` lost 5.3 fF of
coupling and got 6.3 ps faster. Every cell on the latest paths is already
SLVT and the feeds are driven by BUFx24, so the late side cannot be sped up
without a new tree and route; the early side can be slowed without one.

Changes
-------

* ``flow/eco_patch.tcl``, a new stage after the clean-up rounds. It checks
  the ECO's boxes again, and for each corner violation left on an ECO net
  it extends one of the two ends along its track by 10 to 140 nm. Each
  length is tried in a rule-check session of its own, since the router's
  check keeps the design that it first loaded. The shortest extension that
  clears the violation and makes no new one within 1.5 um is kept. A last
  check over every ECO box must find nothing that the first check did not.
  The patches are plain paths of the layer's width, so they survive the DEF,
  the GDS and the extraction.
* ``flow/clock_balance.tcl``: 61 SL-to-L swaps of balance cells below the
  branch buffers (57 HB4xp67, 2 HB3xp67, 1 HB2xp67, 1 BUFx4) on the early
  branches of feeds 0, 2 and 3. ``flow/eco.tcl`` applies them before the
  constraints, whose port budgets follow the mean clock arrival, and passes
  them to ``flow/eco_apply.tcl`` as swaps (same outline, no route). The list
  was written by ``scripts/clock_balance.sh`` (``make clock-balance``) from
  run 15's signoff database and SS SPEF. It takes the earliest sink under
  350 ps, then swaps the highest SLVT cell on its path below the branch
  buffer whose latest sink stays under 395 ps with the step measured for
  that cell (16.7 ps for an HB4xp67), and measures again. Swapping branch
  buffers or feeds was tried in the same sessions and took SS setup to
  -3.5 and -7.2 ps, so the generator stops below the branch buffers.

ECO
---

::

  eco: 61 clock balance cells to LVT
  eco: extracted slack at the start: setup -87.0 ps, hold -11.5 ps
  eco: 1 shift hold buffers of the global route removed, 154 kept with 10 ps of setup slack or more; slack now: setup -11.6 ps, hold -11.5 ps
  eco: setup round 1: 31 endpoints under 5.0 ps, 36 cells to SLVT, worst setup now 6.5 ps
  eco: slew: 0 pins over the limit after 0 cells resized and 0 buffers added
  eco: 57 delay cells; slack now: setup 7.1 ps, hold 3.1 ps
  eco_shift: SS: 0 delay cells for shift hold
  eco_shift: FF: 1 delay cells for shift hold
  eco_apply: 97 cells swapped, 0 resized, 1 buffers removed, 0 slew buffers, 58 delay cells
  eco_apply: 111 nets to route, 93422 nets held       (the router ends at 0 violations)
  eco_clean: round 1: 2 boxes, 919 violations, 17 of them on ECO nets, 26 nets to route again
  eco_clean: round 2 to 5: 6, 14, 2, 3 on ECO nets
  eco_clean: round 6: 1 boxes, 79 violations, 4 of them on ECO nets, 6 nets to route again
  eco_patch: 2 boxes, 972 violations, 4 of them on ECO nets
  eco_patch: Corner Spacing on M4 between _030639_ and _056912_ at 207.101 119.592: patch _030639_ M4 207089 119628 207099 119628
  eco_patch: Corner Spacing on M3 between net3470 and u_core.u_parse.data_q\[80\] at 209.286 120.283: patch {u_core.u_parse.data_q\[80\]} M3 209277 120282 209277 120292
  eco_patch: Corner Spacing on M3 between net2601 and net3470 at 228.078 129.934: patch net2601 M3 228069 129936 228069 129946
  eco_patch: Corner Spacing on M3 between net3470 and u_core.u_parse.data_q\[160\] at 229.626 129.389: patch {u_core.u_parse.data_q\[160\]} M3 229617 129380 229617 129390
  eco_patch: 4 patches, 968 violations, 0 of them on ECO nets

The clean-up went as in run 15 and left the same four violations. Every
patch is a 10 nm extension past the other end. Longer ones were rejected
where they reached the next wire on the track, for example 30 nm on
``_030639_``, which made four end-of-line violations against ``_030648_``
(``Lef58SpacingEndOfLine`` and ``Lef58EolKeepOut``). The other violations
in the boxes (968 after the patches) involve no ECO net, and signoff's
routing check passed on the same database. The patch stage took 7 minutes. After fill and extraction the flow
read setup +6.4 ps and hold +2.3 ps.

The stage was first run by hand on a copy of run 15's sixth-round database.
It made the same four patches, and ``signoff run --only routing,drc`` on
the filled result passed both checks, failing only on the pending rows
that were still listed then.

Sign-off run
------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on 3b5f9a4, with
``build/`` linked to this run's folder; no stage was rebuilt.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed

.. list-table:: against run 15, signoff figures
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup func SS / TT / FF
     - +6.1 / +133.5 / +180.5 ps
     - +6.4 / +132.8 / +179.0 ps
   * - hold func SS / TT / FF
     - +24.1 / +15.2 / +2.3 ps
     - +24.1 / +15.2 / +2.3 ps
   * - hold shift SS / TT / FF
     - +24.4 / +11.1 / +3.4 ps
     - +27.7 / +16.4 / +3.4 ps
   * - worst slew SS / TT / FF
     - 292.4 / 289.5 / 293.7 ps
     - 292.4 / 289.5 / 293.7 ps
   * - routing and DRC
     - 4 corner-spacing violations, 1 M3.S.6 marker
     - 0 and 0
   * - static IR drop, power
     - 2.76%, 117.7 mW
     - 2.76%, 117.7 mW

Release run
-----------

``signoff run signoff/fre.toml --release -j 14`` on ef201c9 (this record's
first commit), with the same ``build/`` link and its own ``--out``:

::

  PASS  record       22 of 22 items passed
  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commit is tagged ``release-1.1``.

Own checks of the same run
--------------------------

``make -k checks`` after the sign-off run: scan shift 33 passed,
four-state simulation 10 passed, clock figures 91 passed and 1 failed, SLVT
share 2 passed (17.0% of 90,756 logic cells), scan hold proof 8 passed; the
per-lane report is complete at SS, TT and FF.

::

  pass SS func core_clk skew 70.1 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  FAIL SS func core_clk insertion 420.4 ps (limit 350.0), earliest 350.3 ps
  pass FF func core_clk skew 69.7 ps over 9701 registers and 13 macro clock pins (limit 80.0)
  pass FF func core_clk insertion 299.7 ps (limit 350.0), earliest 230.1 ps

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

The lane figures did not move: capture skew at most 4.2 ps, insertion at
most 220.9 ps and spread at most 18.3 ps at SS (3.8, 144.7 and 9.8 ps at
FF), as in run 15.

Open
----

* core_clk insertion stays at 420.4 ps at SS against 350. The latest sink
  is under feed 3, whose 201 um of M4 and M5 take 66 ps in the wire, and
  every cell on the path is SLVT. Lower insertion needs a new tree and
  route: feeds and trunks kept on M6 and M7, shorter feeds to trunks 1 and
  3, and a lower balance target. None of these was tried in this run.
* The swaps cost 1.3 ps of shift hold at FF in the sessions that chose
  them (+3.4 to +2.1 ps). The ECO's shift step then put one delay cell at FF,
  and signoff read +3.4 ps.
* ``flow/clock_balance.tcl`` holds instance names of the current tree. A
  new tree needs the list written again from a database without the swaps,
  and ``flow/eco.tcl`` stops on a name it does not find.

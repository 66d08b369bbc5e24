Run 20: chunk loss at the full header rate mended by a functional ECO
======================================================================

Run 20 carries one RTL change into the signed-off layout. The build folder
started empty, because the machine had been replaced. ``make route`` in the
project's folder built every stage from synthesis to the detailed route from
the frozen RTL, and ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
clean clone of 149cab1, with ``build/`` linked to the same folder, found
those stages' stamps unchanged and ran the functional ECO, the timing ECO,
the GDS, signoff and the own checks. Timing is at SS on the functional
constraints unless a line says otherwise.

Cause
-----

The writer takes chunk numbers ahead of its fragment's verdict, and a drop
verdict rewinds the free list to ``spec_base_q``. The writer may pop for the
next fragment in the cycle that the verdict of the fragment ahead arrives,
but ``spec_valid_q`` was loaded from ``~verdict_valid & (...)``, so that pop
was not recorded. When the next fragment's verdict dropped it, nothing was
rewound, and its first chunk was in no chain and no longer in the free list,
while ``FREE_CHUNKS`` still counted it. With one-beat fragments dropped at
their eighth hole at the full header rate on all four lanes, the free list
ran dry after a few hundred drops. The next pop never came, every
``rx_pause`` stayed high and the block stopped.

Fix
---

``spec_valid_q`` now keeps its value until a verdict arrives, and is set by
a pop owed to the current fragment unless the verdict of this cycle is that
fragment's. ``spec_base_q`` also loads in a cycle with a verdict. Every
verdict that keeps no chunks rewinds through this pair, so a dropped
datagram, a full set and too few free chunks are all covered. The change is
kept as ``flow/eco_func/writer_spec_rewind.patch``. The layout's netlist
(``1_base.v``) is synthesized from ``rtl/`` with the patch reversed, and is
identical to release 1.3's netlist up to the source paths in its attributes.

``flow/eco_func.tcl`` finds the synthesized OA211 at the D of
``spec_valid_q``, takes ``~rst``, ``pop`` and ``take_sop`` from its inputs,
and adds 8 cells. An OR puts ``~rst & verdict_valid & pop & (take_sop |
(current_owed_q & owed_q != 1))`` into that D, and ``spec_valid_q &
~verdict_valid`` (with its inverse) replaces ``spec_valid_q`` on the 20
select pins of the ``spec_base_q`` cones. One buffer of ``spec_valid_q``
was left without a load and was removed.

::

  eco_func: ~rst _050674_, pop net1136, take_sop _054002_
  eco_func: 20 cells in the cones of spec_base_q, 20 select pins moved
  eco_func: 8 cells added, 1 repeaters removed
  eco_func: 19 nets to route, 93145 nets held
  [INFO DRT-0199]   Number of violations = 0.

The timing ECO then ran on the functional ECO's database. Its choices
were run 19's, and the new cells needed no repair:

::

  eco: extracted slack at the start: setup -93.5 ps, hold 0.8 ps
  eco: 39 cells to SLVT; slack now: setup 2.2 ps, hold 0.8 ps
  eco: 2 cells upsized; slack now: setup 4.5 ps, hold 0.8 ps
  eco: 20 delay cells; slack now: setup 4.5 ps, hold 6.2 ps
  eco_shift: FF: 4 delay cells for shift hold
  eco_clean: round 1: 6 boxes, 614 violations, 18 of them on ECO nets, 25 nets to route again
  eco_clean: round 5: 1 boxes, 56 violations, 2 of them on ECO nets, 2 nets to route again
  eco_clean: round 6: 1 boxes, 24 violations, 1 of them on ECO nets, 2 nets to route again
  eco_patch: Corner Spacing on M3 between _029366_ and eco_func_spec_hold_y at 205.686 176.717: patch _029366_ M3 205677 176718 205677 176728
  eco_patch: 1 patches, 596 violations, 0 of them on ECO nets

The clean-up also checks around the functional ECO's nets, and most of its
violations were corner spacing between them and held wiring. Six rounds
left one, on the net of the new select, which ``spec_base_q`` bits up to
x = 205 um load. A line-end extension mended it.

Test
----

``+test=chunks`` ends with eight rounds of ten datagrams a lane of one-beat
fragments at offsets 1, 3, ... 23 and a second copy of offset 1, each lane
in sets of its own, with every context timed out between rounds. It then
checks ``FREE_CHUNKS`` at 512 and sends the largest datagram at
``MAX_CHUNKS``. On the writer before the change it fails:

::

  [71752000] BENCH ERROR lanes stopped in round 7 of 8 of drops, no word sent since core cycle 66735, pause 1111 with 9 packets waiting, FREE_CHUNKS 275 after 280 dropped datagrams

It passes on the RTL, and signoff's gatesim ran it on ``1_synth.v`` and on
the final netlist.

Sign-off
--------

``make signoff`` ran from 21:45 to 23:27 UTC and exited 0, with the figures
written to ``runs/signoff.csv``. Signoff's ``equiv``
(final netlist against ``1_synth.v``) and ``rtl`` (final netlist against the
RTL) pass. The same ``equiv`` on the placed database without the ECO fails
on exactly ``spec_valid_q`` and ``spec_base_q[0]`` to ``[9]``.

::

  SIGNOFF PASS fre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed (scan 33/0, four-state 10/0, clocks 92/0, VT 2/0,
scan hold 8/0, per-lane report complete). The clock figures (core_clk
63.3 / 335.0 ps skew and insertion at SS), the per-lane figures, the SLVT
share (16.3%) and the starting utilization (52.1%) are those of run 19.

A trial with ``[frozen]`` against ``6_2_route.odb``, keeping ports, pins,
pin order, outline and the clock trees, passed with 32 cells added, 2
removed, 41 resized, 1 moved and 100 nets routed again. ``signoff/fre.toml``
now holds that section.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - setup func SS / TT / FF
     - +5.6 / +143.9 / +188.5 ps
     - +5.6 / +143.3 / +188.5 ps
   * - hold func SS / TT / FF
     - +23.3 / +16.8 / +6.2 ps
     - +23.3 / +16.8 / +6.2 ps
   * - hold shift SS / TT / FF
     - +29.2 / +17.6 / +6.3 ps
     - +29.2 / +17.6 / +6.3 ps
   * - worst slew SS / TT / FF
     - 283.3 / 283.1 / 287.4 ps
     - 283.3 / 283.1 / 287.4 ps
   * - IR, power at TT
     - 2.75%, 116.94 mW
     - 2.75%, 116.94 mW
   * - placed cells, cell area
     - 90,766, 14,611.6 um2
     - 90,773, 14,612.2 um2
   * - wire length
     - 863,057 um
     - 863,124 um

Stage times at the pinned thread counts: synthesis 1 minute, floorplan to
placement 7, tree and shift hold 25, global route 33, detailed route 138,
functional ECO 4, timing ECO with its clean-up 40, GDS 2, signoff 24 and the own checks 22.
The detailed route took 39 minutes longer than run 18's on the machine
before.

Release 1.4
-----------

``signoff run signoff/fre.toml --release -j 8`` on 4cf305d in the project's
folder, with ``build/`` linked to this run's folder and its own ``--out``,
took 40 minutes beside CI:

::

  SIGNOFF PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults

4cf305d is tagged ``release-1.4``. ``HOME= CI=true bash .ci/run`` on a clean
clone of it passed 21 and failed none.

Hand-off views
--------------

``make views THREADS=6`` on e410536 in the project's folder, with ``build/``
linked to this run's folder and the parasitics of the release run above,
reused every stage, wrote the views in 29 minutes and exited 0:

::

  pin order of the abstract and the final database: 16 passed, 0 failed
  reserved M7 bands open in the abstract: 5 passed, 0 failed
  func  FF     188.517    188.517   ...   6.234      6.234   (hand-off SDC)
  shift FF    5658.183   5658.183   ...   6.289      6.289
  all agree
  lane 2 SS: insertion 195.3 ps, skew 3.6 ps, spread 17.9 ps, setup slack 548.5 ps
  lane timing report complete

Its bad inputs failed as they should: the late output delay in the hand-off
comparison, the tool's own abstract over the reserved bands, and an
abstract without the M7 obstruction.

What was not checked
--------------------

* The test sees a lost chunk only once about 65 of them stop the block or
  hold back the largest datagram, because ``FREE_CHUNKS`` counts a lost
  chunk as free. It drives dropped datagrams only. A full set or a
  shortage of chunks meeting a pop at the full header rate is covered by
  the same two registers and by signoff's equivalence, but no run aims at
  it.
* The bench runs at ``LANE_FIFO_DEPTH`` 6 only.
* Stages up to the detailed route were not compared byte for byte with
  run 19's, whose files went with the old machine. The ECO's choices, the
  counts of cells and the sign-off figures above match.

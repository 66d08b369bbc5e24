Run 19: 6 ps of hold at FF left for a top that times the block flat
===================================================================

Run 19 runs the ECO again on run 18's detailed route, with one change: the
ECO's hold margin at FF is 6 ps in both modes instead of 3. Run 18's stages
up to the detailed route were copied into a folder of their own, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of 0cd22a8.
Only the ECO's inputs had changed, so make ran the ECO (10 threads), the
GDS, signoff and the own checks. Timing is at SS on the functional
constraints unless a line says otherwise.

Reason
------

Run 17 signed off with +3.0 ps of hold at FF in the functional mode and
+3.4 ps in shift, just above the ECO's 3 ps margin. A top that times an
ASAP7 block flat, with both netlists and their own extraction, has been
seen to read hold inside the block 4 to 6 ps worse than the block alone
(the sign-off tool's closing notes, asap7 at 20,000 cells and more). With
the chip's four slices timed that way, run 17's worst FF paths could miss.
A timing session on run 17's final database, with signoff's FF extraction
and constraints, found few endpoints below 6 ps:

.. list-table::
   :header-rows: 1

   * - FF hold slack below
     - 4 ps
     - 6 ps
     - 8 ps
   * - functional
     - 3
     - 16
     - 35
   * - shift
     - 1
     - 5
     - 9

The worst were ``u_merge.skid_q[234]/D`` (+3.0 ps),
``u_core.u_lookup.stored_m1_q[10]/D`` (+3.2 ps) and
``u_lane1_fifo.head_word_q[249]/SI`` (+3.4 ps). The ECO's setup floor of
120 ps at SS keeps a delay cell off any path that could not take one.

ECO
---

::

  eco: hold round 1: 20 endpoints of core_clk under 6.0 ps at corner 'fast', 20 delay cells, worst hold now 6.2 ps
  eco_shift: FF: 4 delay cells for shift hold
  eco_apply: 39 cells swapped, 2 resized, 1 buffers removed, 0 slew buffers, 24 delay cells
  eco_apply: 53 nets to route, 93127 nets held
  eco_clean: round 1: 6 boxes, 608 violations, 12 of them on ECO nets, 14 nets to route again
  eco_clean: round 2: 4 boxes, 140 violations, 8 of them on ECO nets, 7 nets to route again
  eco_clean: round 3: 2 boxes, 8 violations, 1 of them on ECO nets, 2 nets to route again
  eco_clean: round 4: 1 boxes, 0 violations, 0 of them on ECO nets, 0 nets to route again
  eco_patch: the clean-up left no violation on ECO nets

The Vt swaps, upsizes and removed buffer are run 17's. Run 17's ECO had
placed 4 and 1 delay cells and routed 15 nets. The same ECO had been
tried first on a copy of run 17's routed database (identical to run 18's)
and gave the same final database byte for byte.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from 05:45 to 06:42
UTC and exited 0, with the figures written to ``runs/signoff.csv``:

::

  SIGNOFF PASS fre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed (scan 33/0, four-state 10/0, clocks 92/0, VT 2/0,
scan hold 8/0). The clock figures, the per-lane reports and the worst slew
are those of run 17.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - setup func SS / TT / FF
     - +5.6 / +143.9 / +188.5 ps
     - +5.6 / +143.9 / +188.5 ps
   * - hold func SS / TT / FF
     - +23.3 / +16.8 / +3.0 ps
     - +23.3 / +16.8 / **+6.2** ps
   * - hold shift SS / TT / FF
     - +29.2 / +17.6 / +3.4 ps
     - +29.2 / +17.6 / **+6.3** ps
   * - core_clk skew / insertion, SS func (own check)
     - 63.3 / 335.0 ps
     - 63.3 / 335.0 ps
   * - worst slew SS / TT / FF
     - 283.3 / 283.1 / 287.4 ps
     - 283.3 / 283.1 / 287.4 ps
   * - IR, power at TT
     - 2.75%, 116.94 mW
     - 2.75%, 116.94 mW
   * - placed cells, cell area
     - 90,747, 14,610.5 um2
     - 90,766, 14,611.6 um2
   * - SLVT share (own check)
     - 16.3%
     - 16.3%

The worst FF hold path is now ``u_merge.out_word_q[7]`` to
``u_core.u_parse.sa_q[7]`` in the functional mode (+6.2 ps), and the port
``reg_wdata[10]`` to ``u_regs.wdata_q[10]`` in shift (+6.3 ps).

Release 1.3
-----------

``signoff run signoff/fre.toml --release -j 8`` on b849424 in the project's
folder, with ``build/`` linked to this run's folder and its own ``--out``,
took 25 minutes:

::

  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

b849424 is tagged ``release-1.3``. ``HOME= CI=true bash .ci/run`` on a clean
clone of it passed 21 and failed none in 12 minutes. ``make views THREADS=4``
on this layout wrote the GDS, abstract, Liberty at SS, TT and FF, netlist,
SPEF, hand-off constraints and per-lane report in 16 minutes. Its pin order
check passed 16 of 16, the hand-off constraints gave the working
constraints' slacks in every mode and corner, and the abstract's M7 check
passed 5 of 5, with both bad abstracts failing as expected.

What was not checked
--------------------

The 4 to 6 ps is the tool notes' figure for another design. No flat timing
of a top with this block was run here.

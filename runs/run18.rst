Run 18: the whole flow from an empty build folder, byte for byte run 17
=======================================================================

Run 18 checks that ``make`` rebuilds the signed-off layout from committed
files alone. We cloned commit 41a690b into a new folder, linked its
``build/`` to an empty folder and ran ``make signoff THREADS=14`` once. That
commit only pins each stage's thread count in the ``Makefile`` to the counts
that built run 17 (8 up to the shift hold repair, 14 for global and
detailed route, 10 for the ECO). Before that, the counts came from the
command line, and run 17's stages had been built in four sessions with 8,
10 and 14 threads.

Stages
------

Each database was compared with run 17's by ``cmp``.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - database against run 17
   * - synthesis
     - 1
     - 1 min
     - ``1_synth.v`` identical
   * - floorplan, grid, global placement
     - 8
     - 2 min
     - identical
   * - placement
     - 8
     - 3 min
     - identical
   * - clock trees, shift hold
     - 8
     - 17 min
     - identical (``5_1_cts_tree``, ``5_1_cts``, ``5_cts``)
   * - global route, both modes
     - 14
     - 18 min
     - identical (``6_1_grt_func``, ``6_1_grt``)
   * - balance list, hold repair, detailed route
     - 14
     - 99 min
     - identical (``6_2_route.odb``; the SPEF differs only in its date line)
   * - ECO, fill, extraction
     - 10
     - 10 min
     - identical (``7_final.odb``, ``7_final.def``, ``7_final.v``; the SPEF differs only in its date line)
   * - GDS
     - 1
     - 2 min
     - identical apart from the dates in its 170 library and structure headers

Sign-off
--------

``make signoff THREADS=14`` ran from 03:19 to 06:21 UTC (3 h 2 min) and
exited 0. Its verdict line:

::

  SIGNOFF PASS fre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` has nothing to judge in a clone outside the project's folder, and
``record`` passed against run 17's ``runs/signoff.csv``. Of the 119
figures in ``report.json``, only the RTL simulation's run time differs from
run 17's. Every own check passed (scan 33/0, four-state 10/0, clocks 92/0,
VT 2/0, scan hold 8/0), and the clock and lane reports are byte-identical to
run 17's, with core_clk at 63.3 ps of skew and 335.0 ps of insertion at SS.

The GDS was compared record by record with a one-off script that skips the
library and structure headers, which hold the stream's dates. No other
record differs.

What was not checked
--------------------

The rebuild ran on the same machine and tool installation as run 17. A
different thread count in any stage from placement on gives another
layout, which was not tried here.

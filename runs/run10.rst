Run 10: global and detailed routing of the designed tree
========================================================

This run took the database of run 09 (``5_cts.odb``, 86,300 cells) through
``flow/grt.tcl`` with 8 threads and into ``flow/route.tcl`` with 10. It did
not reach fill, extraction or the GDS: the detailed router was in its 21st
iteration when this record was written, and the end of the session stops
it, so no signoff run was made on it.

Global route
------------

The first try of ``flow/grt.tcl`` repaired on the global routes' parasitics
and then routed the changed nets incrementally, which stopped with:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same design routed whole had no overflow, and a whole route takes about
a minute here, so the stage now routes again from scratch after repair.
Figures at SS on the global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - first global route
     - after repair and a new route
   * - core_clk setup WNS / TNS
     - -297.5 ps / -16.2 ns
     - -14.3 ps / -0.18 ns
   * - core_clk hold WNS
     - -36.9 ps
     - -10.4 ps
   * - lane setup WNS (worst lane)
     - not read
     - +425.8 ps
   * - lane hold WNS (worst lane)
     - -16.8 ps
     - +5.4 ps
   * - overflow
     - 0
     - 0
   * - cells
     - 86,300
     - 86,789

The repair on the first route reached +0.1 ps of setup and +5.0 ps of hold
before the new route; the new route's wires took that back to -14.3 and
-10.4 ps. The worst setup endpoint on the first route was the address of a
chunk SRAM (``u_core.u_chunks.u_chunk2/addr_in[7]``). Antenna repair found
no violation on the global routes. The M7 reservation held (M7 used 7.5% of
its free tracks):

::

   M2              989084        308553           31.20%             0 /  0 /  0
   M3             1360119        475129           34.93%             0 /  0 /  0
   M4             1049449        243830           23.23%             0 /  0 /  0
   M5             1211203        229638           18.96%             0 /  0 /  0
   M6              957576        184917           19.31%             0 /  0 /  0
   M7              606366         45678            7.53%             0 /  0 /  0

.. image:: run10_grt.png
   :width: 600

Detailed route
--------------

Violations after each iteration, as the router printed them (DRT-0199):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 20
   * - violations
     - 29,714
     - 4,501
     - 3,263
     - 67
     - 14
     - 8
     - 8
     - 5

Iterations 0 to 3 took about 95 minutes with 10 threads and about 35 GB;
each later one took about 80 s. The five violations were not read, because
the router writes its report only when it ends. ``flow/route.tcl`` now stops
the router after 20 iterations.

Next
----

Detailed route again with the iteration cap, read the five violations and
mend them by an ECO stage on the routed database if the router leaves them,
then fill, GDS and ``make signoff``. The core insertion of about 400 ps at
SS (run 09) stays a miss of the tree.

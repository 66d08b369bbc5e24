Runs
====

Each run that decided something has a record here with the tool's own lines,
the diagnosis and the change that followed. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints. Figures from placement
use estimated wires, and every figure that rests on the SRAM views is an
estimate, because those views are typical only and abstract.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <run01.rst>`_
     - placement
     - -123.5
     - -139.8
     - -1.5
     - not run
     - not run
     - 62,673 die, 14,266 cells
   * - `02 <run02.rst>`_
     - placement
     - -399.5
     - -317.7
     - -12.5
     - not run
     - not run
     - 61,399 die, 13,506 cells
   * - `03 <run03.rst>`_
     - placement
     - -54.2
     - -7.9
     - -4.2
     - not run
     - not run
     - 61,399 die, 13,170 cells
   * - `04 <run04.rst>`_
     - placement, global route
     - -52.1
     - -1.2
     - -11.5
     - 0
     - not run
     - 61,399 die, 13,197 cells
   * - `05 <run05.rst>`_
     - clock tree
     - -294.9
     - -56.5
     - -249.6
     - not run
     - not run
     - 60,051 die, 12,953 cells
   * - `06 <run06.rst>`_
     - placement, global route
     - -136.0
     - -2.3
     - -11.9
     - 0
     - not run
     - 60,051 die, 12,226 cells
   * - `07 <run07.rst>`_
     - clock tree (trial, run 06's die)
     - -104.0
     - -2.4
     - -57.0
     - not run
     - not run
     - 60,051 die, 14,262 cells
   * - `08 <run08.rst>`_
     - placement, global route
     - -7.9
     - -0.02
     - -11.2
     - 0
     - not run
     - 58,805 die, 12,177 cells
   * - `09 <run09.rst>`_
     - designed clock tree, repair
     - -5.2
     - -0.009
     - -38.9
     - not run
     - not run
     - 58,805 die, 14,270 cells
   * - `10 <run10.rst>`_
     - global route, repair; detailed route to iteration 21
     - -14.3
     - -0.18
     - -10.4
     - 0
     - 5 (router's count, iteration 20)
     - 58,805 die, 14,332 cells
   * - `11 <run11.rst>`_
     - detailed route, ECO, GDS, whole signoff run (FAIL)
     - -9.3
     - -0.02
     - -23.9 (FF)
     - 0 (run 10)
     - 5 (router); deck clean on 120 of 600 windows
     - 58,805 die, 14,332 cells
   * - `12 <run12.rst>`_
     - trials on estimates: IR regrid of run 11, synthesis against the rtl check, four clock trees to global route
     - -34.6 (first global route, 12b)
     - -0.79
     - -18.4
     - 0
     - not run
     - 58,805 die, 14,462 cells
   * - `13 <run13.rst>`_
     - the whole flow from synthesis, detailed route, ECO, GDS, whole signoff run (FAIL)
     - -28.1
     - -0.17
     - +3.0 (FF, flow); shift -79.9 (signoff)
     - 0
     - 7 corner spacing (signoff routing); 4 M3.S.6 on 120 of 600 windows
     - 58,805 die, 14,748 cells
   * - `14 <run14.rst>`_
     - placement to GDS on run 13's synthesis and floorplan, ECO, whole signoff run from a clean checkout (FAIL: electrical); release 1.0
     - +0.7
     - 0
     - +3.8 (FF); shift +3.8 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 58,805 die, 14,573 cells
   * - `15 <run15.rst>`_
     - global route to GDS on run 14's tree, slew repaired to 35% below the limit on the global routes, ECO, signoff run (OPEN: routing, drc)
     - +6.1
     - 0
     - +2.3 (FF); shift +3.4 (signoff)
     - 0
     - 4 corner-spacing violations, 1 M3.S.6 marker (signoff)
     - 58,805 die, 14,650 cells
   * - `16 <run16.rst>`_
     - ECO again on run 15's detailed route with LVT balance cells on the early core_clk branches and corner patches after the clean-up, GDS, signoff run (PASS)
     - +6.4
     - 0
     - +2.3 (FF); shift +3.4 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 58,805 die, 14,650 cells
   * - `17a <run17.rst>`_
     - core_clk balance cells set again in the ECO on run 16's detailed route; stopped in the third clean-up round
     - +18.6 (ECO estimate)
     - 0
     - +3.1 (FF, ECO estimate)
     - 0
     - 211, then 155 on ECO nets (clean-up rounds 1 and 2)
     - no final database
   * - `17 <run17.rst>`_
     - core_clk balance cells set again on run 16's global route, hold repair there, detailed route, ECO, GDS, signoff run (PASS); core_clk insertion 335.0 ps
     - +5.6
     - 0
     - +3.0 (FF); shift +3.4 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 58,805 die, 14,610 cells
   * - `18 <run18.rst>`_
     - the whole flow from an empty build folder on a clean clone of 41a690b, one make signoff (PASS); every database identical to run 17's
     - +5.6
     - 0
     - +3.0 (FF); shift +3.4 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 58,805 die, 14,610 cells
   * - `19 <run19.rst>`_
     - ECO again on run 18's detailed route with a 6 ps hold margin at FF, GDS, signoff run (PASS)
     - +5.6
     - 0
     - +6.2 (FF); shift +6.3 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 58,805 die, 14,612 cells
   * - `20 <run20.rst>`_
     - every stage from an empty folder on the frozen RTL, functional ECO for the writer's rewind, ECO, GDS, signoff run (PASS)
     - +5.6
     - 0
     - +6.2 (FF); shift +6.3 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 58,805 die, 14,612 cells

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

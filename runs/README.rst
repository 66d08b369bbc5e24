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
     - 62,059 die, 14,266 cells

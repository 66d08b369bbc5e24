Run 12: fixes by class, judged on estimates, and the trials that failed
======================================================================

Run 12 took every miss of run 11 to its cause and judged each change on the
flow's estimates, at the stage that it changes. It made no detailed route:
its last database became the start of run 13, which repeats the flow from
synthesis with the accepted changes. Timing is at SS on the functional
constraints unless a line says otherwise. Builds: ``/var/cache`` folders
``fre-run12`` (8 threads) and ``fre-run12b`` (6 threads, from run 12's
placement).

IR drop
-------

Signoff's drop map of run 11 put both rails' worst points on the two
register files, 25.7 mV on VDD and 31.9 mV on VSS, with the logic beside
them at 12 to 18 mV. A register file draws 8.5 mW on 8.36 x 33.6 um, and its
45 M4 supply pins per rail reached one or two core M5 straps. The free-list
file also stood 30 um north of the last VSS bump row. We regridded a copy of
run 11's routed database with each candidate ``flow/pdn.tcl`` and ran
signoff's own IR script on it, with run 11's instance power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 11
     - 4.08%
     - 5.06%
   * - M5 straps every 1.08 um over each regfile
     - 2.73%
     - 3.85%
   * - and M8/M9 straps at 2 um (3.2 um stopped with PDN-0107, 2 um maximum)
     - 2.43%
     - 3.48%
   * - and the free-list regfile 16.2 um further south
     - 2.43%
     - 2.85%

The floorplan now moves that regfile 30.2 um south, with its centre near the
VSS bump row at y = 150 um. The figure of the real layout comes from run 13.

Register names
--------------

``signoff run --only rtl`` on a floorplan database takes about 4 minutes, so
synthesis was tried directly against the check:

.. list-table::
   :header-rows: 1

   * - synthesis
     - RTL registers without partner
     - netlist registers without partner
     - registers failing
     - macro inputs failing
   * - run 11
     - 159
     - 133
     - 5,343 of 18,318
     - 484
   * - flattened before the canonical netlist
     - 159
     - 133
     - 5,343
     - 484
   * - and ``-nofsm``
     - 63
     - 40
     - 4,399
     - 484
   * - and two-word arrays mapped word by word
     - 23
     - 0
     - 3,459
     - 91
   * - and power-up value 0 for synthesis
     - 0
     - 0
     - 4 of 18,446 (parity, random runs)
     - 0

The causes were one-hot recoding of ``verdict_q`` and ``kind_q``, two-word
arrays widened into one word whose upper half took the lower half's names,
and two flops without reset that Yosys replaced by constants. ``equiv`` and
``gatesim`` pass on the last one. It adds 133 cells.

Clock tree
----------

The extracted core tree of run 11 (own breakdown on signoff's SPEF) spent
25 ps in the mux, 30 ps in the root, 98 to 128 ps from the root to the trunk
buffers, 32 to 48 ps in the branch buffers and 60 to 150 ps in balancing
delay cells, ahead of 55 ps of local tree. The slowest branches were the
egress entry gates, 90 um from their branch buffer. Three designs were
built and judged on the branch means as built:

.. list-table::
   :header-rows: 1

   * - tree
     - min
     - median
     - 90%
     - max
     - balanced to
   * - run 11 (4 trunks, 16 branches, gates and taps of 64)
     - 293.1
     - 309.6
     - 327.2
     - 393.8
     - 397.7
   * - H-tree from the core's centre, 16 leaves, gates of 24, taps of 32
     - 314.7
     - 347.8
     - 383.4
     - 432.9
     - stopped
   * - 4 trunks, 32 branches, gates of 24, taps of 32
     - 300.3
     - 317.7
     - 340.4
     - 372.3
     - 396.1
   * - the same with a feed per trunk beside the root
     - 256.0
     - 300.7
     - 324.9
     - 342.8
     - 365.9

The H-tree was slower because the clock pin sits on the south edge, 95 um
from the core's centre, and every level adds a buffer. The feeds took about
60 ps off the trunk: the root now drives four short stubs, and each long wire
has one driver and one load.

With the SRAM clock pins hung on the nearest leaf net, hold at the tree was
-62.7 ps: that leaf then reached a register through 125.7 ps of wire at FF,
and the context SRAM's clock through 137.5 ps. Each SRAM pin now has its own
buffer beside it. Fed from a leaf, the SRAM pins were the latest sinks of
the tree, 378 to 395 ps against 366 ps for the latest register, so run 13
feeds them from the nearest tap net instead.

.. list-table::
   :header-rows: 1

   * - stage (run 12b)
     - setup WNS
     - hold WNS
     - cells
   * - placement (run 12)
     - -21.3 ps
     - -11.5 ps
     - 71,191
   * - tree and repair
     - 0.0 ps
     - -11.4 ps
     - 88,260
   * - shift hold on the estimate
     - (shift) +5,394.6 ps
     - (shift) -50.4 to +10.0 ps
     - 88,317
   * - first global route
     - -34.6 ps
     - -18.4 ps
     - 88,317

Electrical
----------

Placement now gives every tie load its own cell (353 tie-low and 10 tie-high
cells) and buffers every switching port (333 inputs, 335 outputs, all
BUFx4). ``repair_design -max_wire_length 80`` buffered 1,814 nets against
902 before and warned that the buffer's best length is 151 um.

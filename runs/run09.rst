Run 09: the designed clock trees
================================

This run replaced the builder's own tree (run 07) with the trees of the
plan, built by ``flow/scripts/clock_trees.tcl`` on the placement of run 08
(die 295.920 x 198.720 um). Five trials on that placement led to the stage
that ``make cts`` now runs; each was judged on the latencies at the register
clock pins at SS with estimated wires (``set_wire_rc -clock -layer M5``),
before timing repair. Trials used 4 threads, the stage 8.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - core latency at the registers (ps)
     - lanes (ps)
     - what the paths showed
   * - a
     - mux where the placer left it, root at the centre of 38 branch drivers
       (16 taps of 154 free registers, 22 clock gates), LVT
     - 416 to 624 (branch means)
     - capture 283 to 434, packer 365 to 513
     - the placer had put all five clock muxes together at (94, 113) um, so
       ``core_clk`` took 106 ps from its pin to the mux and a lane clock's
       mux drove 160 ps edges over 90 um to its capture tap; the gated
       branches had five levels below the gate
   * - b
     - muxes moved to their clock pins, root beside the core mux
     - 251 to 534 (branch means)
     - capture 157 to 159, packer 260 to 283
     - lanes as planned; the core's gated branches (175 to 767 registers
       spread over much of the die) were 150 ps behind the free taps
   * - c
     - as b, gates split by location to at most 64 registers, the builder's
       own tree above them
     - 416 to 645
     - 316 to 383
     - the builder's H-tree from the mux had seven levels over the die
   * - d
     - as c, the builder's trees only on the listed nets
     - 340 to 533
     - capture 155, others up to 290
     - gated branches not balanced against the free ones
   * - e
     - as b with the gates split to at most 64 registers, taps of at most 64
       free registers, a trunk of 4 and 16 buffers, SLVT clock cells (mux,
       buffers and ICGx2)
     - 293 to 394 (branch means)
     - capture 129, packer and FIFO gates 218 to 233
     - the nearest branches take about 290 ps of stages: pin 3, mux 25,
       root 31, root-to-trunk wire 73 (114 um), trunk 50, branch 35, tap 24,
       and two tree levels of 20 each; the latest ones are the egress FIFO
       gates in the north-east corner, 250 um of wire from the pin

Trial e is the stage. After it, delay cells (BUFx4 and HB2 to HB4, SLVT)
ahead of the early branches brought the 238 core branches to within 25 ps
of the latest one: 362 cells in three rounds.

::

   clock_trees: 22 clock gates split into 168 of at most 64 registers
   clock_trees: 16 core_branch buffers over 232 loads
   clock_trees: 4 core_trunk buffers over 16 loads
   clock_trees: core_clk: 2465 free registers on 64 taps, 168 clock gates
   clock_trees: balance ^core$ round 0: target 393.8 ps, 228 delay cells
   clock_trees: balance ^core$ round 1: target 397.7 ps, 127 delay cells
   clock_trees: balance ^core$ round 2: target 397.7 ps, 7 delay cells

Stage figures
-------------

SS, estimated wires, functional constraints read again after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree, before repair
     - after repair
   * - core_clk setup WNS / TNS
     - -271.8 ps / -15.7 ns
     - -5.2 ps / -0.009 ns
   * - core_clk hold WNS
     - -175.5 ps
     - -38.9 ps
   * - lane hold WNS (worst lane)
     - -79.5 ps
     - -20.1 ps
   * - scan_clk hold WNS, shift (``flow/shift_hold.tcl``)
     - -73.2 ps
     - +10.0 ps
   * - cells
     - 72,681
     - 86,300
   * - SLVT share
     - 14.2%
     - 12.2%

Core branch means after balancing run from 372.5 to 397.9 ps, and the latest
register sits at 429.6 ps (``core_tap60``). Lane capture taps are at 128.5
to 130.1 ps (each lane's 72 registers within 3.7 ps); lane packer branches and FIFO entry gates at 218 to 233 ps.

The own clock check on this database with the platform's clock-wire estimate
(51 ohm/um, as ``scripts/clock_figures.tcl`` uses without a SPEF) read
core_clk skew 203 ps and insertion 663 ps at SS, 190 and 538 ps at FF. The
two estimates differ by the wire model alone; the extracted layout decides
(run 10).

Diagnosis
---------

* The core insertion limit of 350 ps at SS is not reached by this tree. The
  stages alone cost about 290 ps at the nearest registers, and 250 um of
  wire to the far corner adds about 100 ps. The balanced tree trades
  insertion for skew: the branches sit within 25 ps of each other at about
  400 ps.
* Lane trees meet the plan: the capture tap is 129 ps deep and its 72
  registers lie within 4 ps of each other.
* Hold repair after the tree added about 13,600 cells, fewer than the
  14,800 of run 07. We did not count the hold endpoints by kind. In each
  lane the capture tap is about 90 ps shorter than the packer branch, so the
  paths from the capture registers into the receiver need hold delay by
  construction; the SRAM inputs need about 50 ps each at every corner.
* In shift mode ``scan_clk`` reaches the five muxes unbuffered from its
  south-edge pin, which adds about 110 ps to every tree.

Run 11: detailed route, ECO, GDS and the first whole signoff runs
=================================================================

This run took the globally routed database of run 10 (``6_1_grt.odb``,
86,789 cells) through ``flow/route.tcl`` with 10 threads, the ECO stage
(``flow/eco.tcl`` and ``flow/eco_apply.tcl``), the GDS, and
``make signoff THREADS=14 SIGNOFF_ARGS=--record``. Every figure below is from
this run unless it names another. Timing is at SS unless it says FF.

Detailed route
--------------

The global routes are run 10's (no overflow, M7 at 7.5% of its free
tracks; its record gives the congestion table per layer). The router
followed run 10 exactly (same database, same 10 threads):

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
     - 7 to 17
   * - violations (DRT-0199)
     - 29,714
     - 4,501
     - 3,263
     - 67
     - 14
     - 8
     - 8
     - 5

It took 118 minutes with a peak of 38.5 GB, for 858,777 um of wire and
979,337 vias. The five violations it left are all M4 spacing between a wire
and a macro's obstruction, where two stacked macros abut (``u_hole0`` and
``u_hole1``, ``u_chunk1`` and ``u_chunk0``, ``u_chunk3`` and ``u_chunk2``,
``u_key0`` and ``u_context``, ``u_context`` and ``u_key1``): the pin lies
48 nm above the macro's lower edge and the neighbour's M4 obstruction reaches
that edge. The router cannot clear them; a gap between stacked macros in the
floorplan would.

The fill at the end of the old ``flow/route.tcl`` stopped the stage:

::

   [ERROR DPL-0050] No fillers found for SLVTN.

The database had been written before the fill, so ``flow/route.tcl`` now ends
there (its commands up to that write are unchanged, and its stamp was
recomputed over them), and the fill, with SLVT fill and decap beside the LVT
ones, moved to the ECO stage.

ECO
---

Extracted (OpenRCX, the platform's rules), the routed database had core_clk
setup -43.6 ps (TNS -1.70 ns, 204 endpoints) and hold -23.9 ps (TNS
-0.70 ns, at FF); the lanes met both (setup +438.9 ps or more, hold +3.7 ps
or more).

What was tried, in order:

* ``repair_timing`` with the global routes loaded stopped with
  ``RSZ-0074`` (a net whose loaded route reached one of its two pins).
* ``repair_timing`` on the extracted parasitics without the global routes
  ended in a segmentation fault, with and without ``-skip_buffering``
  (three scratch sessions).
* The own ECO (``flow/scripts/eco_timing.tcl``): SLVT twins for the cells on
  failing setup paths, 508 cells in six rounds, took setup to -9.3 ps (TNS
  -19.4 ps, 3 endpoints) with no wire change. Delay cells (HB1xp67) in front
  of failing hold pins, 441 in four rounds, took hold to -10.7 ps; the pins
  left had under 60 ps of setup slack. With those new nets on the routed
  database the detailed router routed every net again from its guide
  (1,443,395 violations a third of the way through its first iteration), so
  it was stopped and the ECO keeps to the Vt swaps. Hold stays at -23.9 ps.

The first signoff run on the ECO's database found 28,089 M2 minimum-area
misses and the note "no wire has a patch": ``flow/eco.tcl`` had written its
database after extracting, and extraction drops the router's patch wires.
The ECO now runs in two sessions: the first extracts and writes the swaps to
a list, the second applies them to the routed database as written, fills,
writes the views and extracts last.

The worst setup path after the ECO runs from the link register file's read
(240 ps clock to output) through eleven SLVT cells to a chunk SRAM address,
whose last wire takes 115 ps (38 fF, 258 ps slew):

::

   11   57.3   62.6   23.3  404.3 ^ clkbuf_2_2__f_core_tap54_net/Y (BUFx12f_ASAP7_75t_SL)
                80.6   31.4  435.7 ^ u_core.u_links.u_link/rclk (fakeregfile_128x64)
     2    5.0    9.0  239.8  675.5 ^ u_core.u_links.u_link/rdata_out[47] (fakeregfile_128x64)
   ...
     2   37.7   42.4   20.1 1168.2 ^ rebuffer16923/Y (BUFx6f_ASAP7_75t_SL)
               258.0  114.8 1283.0 ^ u_core.u_chunks.u_chunk0/addr_in[0] (fakeram7_256x256)
                      -50.0 1273.6   library setup time
                              -9.3   slack (VIOLATED)

Every hold miss at FF is a write-data or address pin of the hole SRAMs
(library hold 50 ps).

A buffered ``scan_clk`` (a buffer at its pin, one towards the west edge and
one in the middle of that edge for the four lane muxes) was tried on the
globally routed database and left out: with the flow's wire estimate the
lane muxes' scan clock came at 242 to 250 ps at SS against 235 to 258 ps
through the one repeater that repair placed.

.. image:: run11_final.png
   :width: 600

The picture is the final database (``make picture-final``): macros in
yellow, flops coloured by unit.

Signoff
-------

Two whole runs were made (``make signoff``, 14 cores, about 25 minutes
each), both to a verdict in both modes and at SS, TT and FF. The first, on
the ECO's database without the router's patch wires, failed drc and lvs
too (26 shapes missing from the GDS; 26,207 V1 enclosure, 2,605 M3 and 401
M2 corner-spacing markers) and routing with 43,817 rule misses, 28,089 of
them M2 minimum area. The second, on the two-session ECO, is the one that
``runs/signoff.csv`` records:

::

   SIGNOFF FAIL fre (not signed off): 22 passed; failed: rtl, routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       structure, crossings, placement, macros, grid, power, parasitics,
       corners, sdc, constrained, exceptions, drc, lvs, goals
     - pass (drc on the deck's 120 sampled windows of 600; power 113.1 mW)
   * - slack
     - setup -9.3 ps at SS func (3 endpoints); hold -23.9 ps at FF func
       (100 endpoints, hole SRAM inputs); shift hold -120.6 / -97.7 /
       -86.9 ps at SS / TT / FF from ``scan_in[7]``
   * - electrical
     - one tie-low cell on 354 pins (18.4 ns at the reset synchronizers'
       first stages); 313 ports without a buffer
   * - ir
     - VDD 4.08%, VSS 5.06% at the free-list SRAM (limit 3%)
   * - clocks
     - lane capture registers 79 to 84 ps from their port registers' mean
       at SS (limit 62.5 ps); clock-pin slew 178 ps at TT (limit 60), 184
       pins
   * - routing
     - the five M4 spacing violations at the abutting macros
   * - rtl
     - 5,352 of 18,318 registers without a proved partner or differing,
       488 SRAM inputs (see below)

The ``rtl`` check also failed in a trial on the globally routed database.
Of its 5,352 registers, 3,935 are behind clock gates and 906 on free
branches; many carry the name of a wire that aliases the register in the
RTL (``entry_bits`` for ``queue_q``, ``even`` for ``phase_q[4]``). The
synthesized netlist is proved equal to the final one (``equiv``), and the
bench passes on both (``gatesim``). Keeping register names through synthesis
is the next step; whether that clears the check was not tried.

``make views`` wrote the abstract, Liberty at SS, TT and FF (a session each),
netlist, SPEF, GDS and both modes' SDC into ``build/views``.

Own checks
----------

``make checks`` on the signoff run's netlist and extracted parasitics:

* scan shift simulation through all 16 chains of the final netlist: 33
  passed, 0 failed;
* four-state simulation: no control output unknown after reset, 10 passed;
* scan-hold proof: 8 passed;
* SLVT share 12.7% (limit 28%), starting utilization 52.0%;
* clock figures (100 passed, 16 failed): besides the figures below, the
  check fails in each corner and mode on 36 pins that it takes for clock-tree
  drivers, SRAM read outputs such as ``u_free/rdata_out[9]`` that carry no
  parasitics; that is a weakness of the check's trace through the macros,
  not mended in this run:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - core_clk skew
     - 80 ps
     - 142.5
     - 142.5
     - 127.0
     - 127.0
   * - core_clk insertion
     - 350 ps
     - 486.7
     - 580.1
     - 366.5
     - 421.1
   * - lane insertion (worst lane)
     - 350 ps
     - 231.1
     - 402.0
     - 156.1
     - 279.4
   * - lane capture skew (worst lane)
     - 80 ps
     - 4.4
     - 4.4
     - 4.1
     - 4.1
   * - lane pin-to-D less pin-to-CK spread (worst lane)
     - 120 ps
     - 4.6
     - 4.6
     - 4.2
     - 4.2

The own clock-slew check does not judge, since the SDC sets no clock-path
transition limit; signoff's clock-pin slew check does (below).

Next
----

* Floorplan: a gap between stacked macros (the five router violations), and
  a look at the grid near the free-list SRAM (drop).
* Flow: port buffers and one tie cell per load (``electrical``), hold repair
  before the detailed route with the margin that the extracted wires take
  (about 15 ps more than at global route), and clock-pin slew at the gated
  egress leaves.
* Synthesis that keeps register names, for the ``rtl`` check.

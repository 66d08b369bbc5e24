Run 13: the whole flow from synthesis with every fix of run 12
===============================================================

Run 13 repeats the flow from synthesis with the changes that run 12 accepted
(synthesis that keeps the RTL's registers, macro gaps and pins from the pin
order table, the regfile grid, tie and port buffers, the fed clock trunk,
hold repair after global route in both modes). Stages to global route ran
with 8 to 10 threads, detailed route with 14. Timing is at SS on the
functional constraints unless a line says otherwise.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - cells
     - SLVT
   * - placement
     - -3.8 ps / -0.01 ns
     - -11.8 ps
     - 71,241
     - 15.1%
   * - tree, before repair
     - -525.0 ps / -30.5 ns
     - -49.3 ps
     - 75,723
     - 20.2%
   * - tree, after repair (12,569 hold buffers)
     - -20.3 ps / -0.12 ns
     - +2.8 ps
     - 88,378
     - 17.4%
   * - first global route
     - -74.0 ps / -2.35 ns
     - -9.9 ps
     - 88,385
     - 17.4%
   * - repair (1,614 hold buffers, margin 15 ps) and a new route
     - -21.6 ps / -0.41 ns
     - -8.7 ps
     - 90,010
     - 17.1%
   * - shift hold on the global routes (42 buffers)
     - (shift) +5,472.9 ps
     - (shift) +2.5 to +13.2 ps
     - 90,052
     - 17.1%

Global routing had no overflow (24.1% of the resources used) and the
antenna check found no violation. Placement gave each tie load its own cell
(353 low, 10 high) and buffered 333 inputs and 335 outputs with BUFx4.

The tree as built had branch means from 228.3 to 378.0 ps (median 294.0 ps,
715 branch drivers including the 13 SRAM clock buffers); balancing took the
target to 381.3 ps with 1,130 delay cells. The lanes' capture taps came
within 5 ps of their packer branches (targets 220.9 to 226.4 ps).

Detailed route and ECO
----------------------

The router (14 threads) went 30,519, 5,399, 3,829, then 130, 11 and 0
violations, in 104 minutes with a peak of 41.1 GB. No violation lies against
a macro now that the macros stand 2.16 um apart.

On the flow's own extraction the routed database had setup -61.3 ps (TNS
-2.73 ns) and hold -1.2 ps at FF. The ECO swapped 172 cells to SLVT (setup
-28.1 ps, 38 endpoints under 5 ps with no LVT cell left on their paths) and
placed 16 hold delay cells (hold +3.0 ps). It routed their 30 nets with the
other 92,452 held as fixed wiring: 82, 4, 7, 0 violations in 6 minutes.

The worst setup path is still the link register file's read to a chunk
SRAM address. The link file's clock now comes 64 ps after the chunk SRAM's,
through two balancing cells ahead of its clock buffer:

::

     8   67.0   49.5   61.8  144.9 ^ core_trunk2/Y (BUFx24_ASAP7_75t_SL)
    24   40.4   41.8   62.3  207.2 ^ core_branch21/Y (BUFx16f_ASAP7_75t_SL)
     1    0.9   27.9   73.4  280.6 ^ clock_balance1195/Y (HB4xp67_ASAP7_75t_SL)
     1    2.4   48.8   67.1  347.7 ^ clock_balance1575/Y (HB4xp67_ASAP7_75t_SL)
     1   25.3   31.1   29.2  376.9 ^ sram_clock8/Y (BUFx12f_ASAP7_75t_SL)
                24.1    3.1  380.0 ^ u_core.u_links.u_link/rclk (fakeregfile_128x64)
     1    2.0    7.7  239.8  619.8 ^ u_core.u_links.u_link/rdata_out[4] (fakeregfile_128x64)
   ...
                32.8   12.6 1277.7 v u_core.u_chunks.u_chunk2/addr_in[6] (fakeram7_256x256)
                23.8    2.8 1316.6 ^ u_core.u_chunks.u_chunk2/clk (fakeram7_256x256)
                            -28.1   slack (VIOLATED)

.. image:: run13_final.png
   :width: 600

Signoff
-------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on commit 5424cb1 (build
restamped under the default path, no stage rebuilt), 23 minutes for
``signoff run`` and about 20 for the own checks:

::

   SIGNOFF FAIL fre (not signed off): 23 passed; failed: crossings, routing, drc, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 13
   * - rtl
     - 5,352 of 18,318 registers, 488 macro inputs fail
     - pass (7 of 7)
   * - ir
     - VDD 4.08%, VSS 5.06%
     - pass, VDD 2.44%, VSS 2.76%
   * - clocks
     - port skew 79 to 84 ps, clock-pin slew 178 ps at TT
     - pass (22 of 22)
   * - setup, func SS
     - -9.3 ps, 3 endpoints
     - -28.1 ps, 27 endpoints (pending)
   * - hold, func FF
     - -23.9 ps, 100 endpoints
     - pass
   * - hold, shift
     - -120.6 ps at SS from scan_in[7]
     - -79.9 ps at SS, -59.2 ps at FF, from scan_in[7], 5 to 6 endpoints
   * - electrical
     - tie cell on 354 pins, 313 ports unbuffered
     - ports and ties pass; 179 to 212 pins over the slew limit on scan_mode and scan-input nets
   * - routing
     - 5 M4 spacing at abutting macros
     - 7 corner-spacing violations at the ECO's rerouted nets
   * - drc
     - clean on 120 sampled windows
     - 4 M3.S.6 markers at the same places
   * - crossings
     - pass
     - 20 crossings unlisted: synchronizer sources renamed by the new synthesis
   * - lvs, equiv, gatesim, power, goals
     - pass
     - pass (die 58,805 um2, within the 58,806 goal)

Own checks on the same run: scan shift 33 passed, four-state 10 passed,
scan-hold proof 8 passed, SLVT share 17.3%, clock figures 91 passed and
1 failed:

.. list-table::
   :header-rows: 1

   * - figure (extracted, func)
     - SS
     - FF
     - limit
   * - core_clk skew
     - 69.5 ps
     - 61.5 ps
     - 80 ps
   * - core_clk insertion
     - 410.8 ps
     - 289.1 ps
     - 350 ps
   * - lane insertion (lanes 0 to 3)
     - 216.0, 220.6, 225.3, 212.1 ps
     - met
     - 350 ps
   * - lane capture skew
     - 4.0, 4.1, 3.7, 3.4 ps
     - met
     - 80 ps
   * - lane pin-to-D minus pin-to-CK spread
     - 4.0, 4.0, 3.7, 3.6 ps
     - met
     - 120 ps

The per-lane timing report (``scripts/lane_timing.tcl``, capture flops
against the pin window, signoff's SS extraction):

::

   lane 0 SS: insertion 197.6 ps, skew 4.0 ps, spread 4.0 ps, setup slack 643.0 ps, hold slack 385.1 ps, over 72 capture flops
   lane 1 SS: insertion 203.3 ps, skew 4.1 ps, spread 4.0 ps, setup slack 648.5 ps, hold slack 379.2 ps, over 72 capture flops
   lane 2 SS: insertion 202.1 ps, skew 3.7 ps, spread 3.7 ps, setup slack 647.3 ps, hold slack 380.3 ps, over 72 capture flops
   lane 3 SS: insertion 199.4 ps, skew 3.4 ps, spread 3.6 ps, setup slack 644.1 ps, hold slack 383.1 ps, over 72 capture flops
   lane 0 FF: insertion 115.0 ps, skew 3.7 ps, spread 3.7 ps, setup slack 599.5 ps, hold slack 452.2 ps, over 72 capture flops
   lane 3 FF: insertion 115.8 ps, skew 3.1 ps, spread 3.2 ps, setup slack 600.2 ps, hold slack 451.4 ps, over 72 capture flops

In shift mode scan_clk reached the registers at 371.5 to 554.1 ps at SS
(information only).

Causes of what is left
----------------------

* Setup: the link-to-chunk path above. Its launching clock could come two
  balancing cells earlier, which hold at the link file's inputs has room
  for; this was not tried.
* Shift hold and the slew misses: placement holds scan_mode and the scan
  inputs by case analysis while ``repair_design`` runs (only scan_en is
  freed), so the nets behind their new port buffers were not repaired, and
  the shift hold repair on global routes saw +13.2 ps at the scan_in[7]
  chain where the extracted wire gave -79.9 ps. Freeing them in
  ``flow/place.tcl`` needs the flow again from placement.
* Routing and DRC: the ECO holds the other nets as special wiring, and the
  router does not apply corner spacing against it. The 16 delay cells' nets
  meet held wires at 7 places.
* Crossings: the netlist now names some synchronizer sources after the
  synchronizer's input net (``u_open_sync.d`` for ``read_open_q``,
  ``u_regs.ctrl_q`` for ``lane_reset``) and the lane reset after the
  receiver's ``rst`` input. With those names in ``signoff/fre.toml``,
  ``signoff run --only crossings`` on the same database passes (10 of 10),
  and ``--only slack,electrical`` with the new pending rows gives both OPEN.
* core_clk insertion: the tree is balanced to its latest branch (381 ps on
  the estimate), 60 ps over the limit at SS on the extracted wires.

Not run: ``make views`` and the release run on this database.

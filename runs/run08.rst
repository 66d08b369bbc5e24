Run 08: placement of the final RTL
==================================

This run placed the RTL at the end of the core timing work, with the
floorplan that now rounds the core height to the nearest step of eight
rows. It is the placement that the README's figures come from.

Synthesis gave 66,272 cells in 29,127 um2. The die is 295.920 x 198.720 um
at 52.0% utilization of cells and macros, down from 298.944 x 200.880 um,
where rounding the core height up by a whole step had left 50.9%.

::

   die: 295.920 x 198.720 um, cells 9982 um2, macros 19514 um2, utilization 52.0%
   scan: 18346 flops swapped to SDFH, 10 other flops kept
   setup core_clk   wns      -7.9 ps  tns        -17.9 ps
   setup rx_fclk0   wns     503.9 ps  tns          0.0 ps
   hold core_clk    wns     -11.2 ps  tns       -540.8 ps
   hold rx_fclk0    wns      15.5 ps  tns          0.0 ps
   cells 69344, cell area 12177 um2, utilization 55.9%, SLVT 10.0%

.. image:: run08_place.png
   :width: 600

Four endpoints fail, all within 8 ps, which is inside the 50 ps that the
placement stage allows for each clock:

::

   -7.9 ps  u_core.u_hole_merge.pending_valid  ->  u_core.u_links.u_link/wmask_in[15]
   -5.8 ps  u_core.u_writer.number_valid_q     ->  u_core.u_writer.chunks_popped_q[9]
   -3.7 ps  u_core.u_hole_merge.pending_valid  ->  u_core.u_chunks.u_chunk0/addr_in[1]

Global route of the placed database has no overflow, and M7 carries 6% of
its remaining tracks:

::

   M2              989913        290273           29.32%             0 /  0 /  0
   M6              957576        167881           17.53%             0 /  0 /  0
   M7              606366         37878            6.25%             0 /  0 /  0

The same RTL placed on the earlier die (placement p6 of the core timing
work) gave -8.5 ps and -21 ps, so the smaller die cost nothing. Hold before
the tree is at -11 ps on core_clk; the tree (run 07) is what decides hold.

``make ci`` from a clean clone of the same commit took 15 minutes with 4
threads and passed. On its global placement of this RTL and die, the own
checks read an SLVT share of 10.6% of cells, a starting utilization of
52.0%, and 16 chains with all 18,346 scan flops on chains of their own
domain. Nothing after placement was run on this die.

Run 04: congestion at placement, pins inside the die
====================================================

This run placed the following RTL revision and was the first whose
congestion we judged, from a global route of the placed database. It found
every pin half outside the die.

Synthesis gave 69,200 cells (20,575 flops, 54 clock gates, 6,075 inverters,
5,435 buffers) in 29,914 um2.

::

   setup core_clk   wns     -52.1 ps  tns      -1177.1 ps
   setup rx_fclk0   wns     503.8 ps  tns          0.0 ps
   hold core_clk    wns     -11.5 ps  tns       -663.7 ps
   cells 72603, cell area 13197 um2, utilization 55.2%, SLVT 11.4%

Only 38 endpoints fail. The worst 36 run from ``u_emitter.walking_q`` to
``u_writer.link_entry``, where the emitter's walk state selects the writer's
link entry in the same cycle.

.. image:: run04_place.png
   :width: 600

Congestion
----------

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1043587        311112           29.81%             0 /  0 /  0
   M3             1445799        487877           33.74%             0 /  0 /  0
   M4             1113233        258266           23.20%             0 /  0 /  0
   M5             1276145        217432           17.04%             0 /  0 /  0
   M6              997892        185203           18.56%             0 /  0 /  0
   M7              633147         37185            5.87%             0 /  0 /  0
   Total          6509803       1497075           23.00%             0 /  0 /  0

There is no overflow, and M7 keeps most of the two thirds left to the block.
No soft blockage is needed in the channel mouths yet.

Pins
----

The same route warned ``[WARNING GRT-0036] Pin eg_valid is outside die
area.`` for all 689 pins. place_pin centres the pin shape on the given
point, so half of each shape lay outside the die edge. The floorplan now
passes ``-force_to_die_boundary``, which also snaps each pin to its track.

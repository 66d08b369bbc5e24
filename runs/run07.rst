Run 07: first clock tree on the final RTL
=========================================

This run took the placement of the final RTL (placement p6 of the core
timing work, die 298.944 x 200.880 um, before the floorplan's rounding
change) through ``flow/cts.tcl`` and ``flow/shift_hold.tcl`` with 8
threads, to see what the clock tree costs before routing. It is a trial:
the tree is the builder's own, with the SRAM clock pins hung on the
register tree, and none of the planned structure (a core tree from the die
centre and a short capture tree per lane).

Before repair, the builder's latency report showed the gated branches well
ahead of the flops they feed:

::

   Clock core_clk
    555.17 source latency u_core.u_egress.skid_valid_q$_SDFFE_PP0P_/CLK ^
   -234.26 target latency u_core.u_egress.u_gate_output.u_cell/CLK ^
    335.44 setup skew
   Clock rx_fclk0
    266.02 source latency u_lane0_fifo.write_pointer_q[1]$_SDFF_PP0_/CLK ^
   -114.00 target latency u_lane0_fifo.g_entry[4].u_clock_gate.u_cell/CLK ^
    170.66 setup skew

Timing at SS with estimated wires, before and after the repair that follows
the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 06 of the same RTL)
     - after the tree
     - after repair
   * - core_clk setup WNS (ps)
     - -8.5
     - -242.6
     - -104.0
   * - core_clk setup TNS (ns)
     - -0.02
     - -19.6
     - -2.38
   * - core_clk hold WNS (ps)
     - -11.9
     - -190.2
     - -57.0
   * - lane setup WNS (ps)
     - +504
     - +458
     - +454
   * - lane hold WNS (ps)
     - +15
     - -14.4
     - +6.4
   * - scan_clk hold WNS, shift (ps)
     - not timed
     - -45.3
     - +10.0
   * - cells
     - 69,369
     - 72,481
     - 87,316

Diagnosis
---------

* Core insertion reaches 555 ps against the limit of 350, and the clock
  gates (ICGx1) are clocked about 320 ps before the flops that they feed.
  The builder treats each gated net (for example ``u_core.u_lookup.clock_found``,
  767 sinks) as a tree of its own below a gate that sits at a shallow level,
  so the gates' enables must arrive 320 ps early. That costs the setup of
  every enable path and is the cause of most of the -243 ps.
* Hold repair added about 14,800 cells. The worst hold endpoints before
  repair were SRAM data inputs (``u_core.u_chunks.u_chunk3/wd_in[94]`` at
  -190 ps), where the 50 ps hold of the macro meets data launched from
  flops on early gated branches. We did not count how the buffers divide
  between the SRAM inputs and other endpoints. The plan's estimate of 3,000
  to 7,500 hold buffers was too low for this tree.
* The lane trees are 260 to 290 ps deep, within 350, with the FIFO entry
  gates again 170 ps ahead of the pointer flops.

Next
----

The next tree must be built to the plan: place the clock gates near the
root of their branch and balance the gated branches against the free ones,
hang the SRAM clock pins at the register tree's mean latency, and use the
wider M5 wires for the trunk (``set_wire_rc -clock -layer M5``). Routing was
not started, because hold and setup after the tree are far from met.

Run 02: synthesis buffers kept
==============================

This run placed a later RTL with the two fixes of run 01. Its worst paths
were chains of buffers on high-fanout nets, which led us to keep the buffers
that synthesis builds instead of removing them at the floorplan.

Synthesis gave 80,197 cells (18,868 flops, 10,669 inverters, 6,146 buffers)
in 30,049 um2. The die came out at 302.400 x 203.040 um.

::

   netlist: 6152 synthesis buffers removed, 74045 instances
   setup core_clk   wns    -399.5 ps  tns    -317690.5 ps
   setup rx_fclk0   wns     396.8 ps  tns          0.0 ps
   hold core_clk    wns     -12.5 ps  tns       -321.1 ps
   cells 83390, cell area 13506 um2, utilization 55.7%, SLVT 7.7%

.. image:: run02_place.png
   :width: 600

Diagnosis
---------

The worst path ran from ``u_lane3_fifo.read_pointer_q[1]`` to
``u_merge.in_data[68]`` through 30 buffers in series, each driving six to
nine loads and the next buffer:

::

     2    1.3   29.1   58.7   58.7 ^ u_lane3_fifo.read_pointer_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     6    6.8   28.5   28.1   86.8 ^ load_slew5769/Y (BUFx3_ASAP7_75t_SL)
     ...
     7    6.2   25.9   28.0  998.6 ^ load_slew5616/Y (BUFx3_ASAP7_75t_SL)
                            -399.5   slack (VIOLATED)

The path from ``u_parse.beat_data`` to ``u_writer.south_q`` (594 endpoints)
had the same pattern twice. repair_design mends slew along the wire of a
net whose loads are spread over a wide area, and so builds a chain rather
than a tree. The buffers from synthesis had formed fanout trees before the
floorplan removed them.

Both choices were repaired from the same global placement of this netlist,
with repair_design only:

.. list-table::
   :header-rows: 1

   * - synthesis buffers
     - WNS (ps)
     - TNS (ns)
     - instances
   * - removed
     - -1200.6
     - -1269.7
     - 90,941
   * - kept
     - -753.1
     - -397.6
     - 92,062

The floorplan keeps them from run 03 on. A maximum fanout of 24 set in the
flow found one violation and changed nothing, so it was not kept.

With the buffers kept, the worst path before timing repair is 17 gates deep,
from the header bytes in ``u_parse.beat_data[251]`` to
``u_writer.fragment_base_q``. That arithmetic should be done in parse and
registered there, so that the writer starts from a register.

Run 01: first full placement
============================

This run took the first RTL that compiled through synthesis, floorplan, grid
and placement at full size. It fixed the die and showed two faults of the
flow and the paths that the RTL must shorten.

Synthesis gave 88,774 cells in 30,893 um2, of which 11,919 um2 are standard
cells and the rest the eleven macros. The 18,679 flops come with 10,101
single inverters, because the only scan-compatible flops have QN alone, and
with 7,177 buffers from ABC, which the floorplan removed in this run.

::

   die: 305.424 x 205.200 um, cells 11919 um2, macros 19514 um2, utilization 52.0%
   netlist: 7593 synthesis buffers removed, 83361 instances
   scan: 18654 flops swapped to SDFH, 10 other flops kept
   lanes: 288 capture flops placed at their pins

Placement at the slow corner, after repair_design and repair_timing:

::

   setup core_clk   wns    -123.5 ps  tns    -139810.7 ps
   setup rx_fclk0   wns     419.8 ps  tns          0.0 ps
   setup rx_fclk3   wns     503.9 ps  tns          0.0 ps
   hold core_clk    wns      -1.5 ps  tns         -7.5 ps
   cells 92353, cell area 14266 um2, utilization 55.8%, SLVT 7.6%

.. image:: run01_place.png
   :width: 600

Flow faults
-----------

The worst path of the ``path delay`` group ran from a lane FIFO word through
``scan_out_buffer_0`` into ``u_key1/wd_in[238]``. After the synthesis
buffers were removed, the scan-out ports sat on the single tie-low net that
also feeds the constant SRAM inputs, so the stitch drove that whole net from
the end of chain 0. The stitch now gives each scan-out port a net of its own.

Global routing of this database reported ``Net scan_en has a large fanout
of 18794 terminals``. Both modes hold scan_en constant by case analysis, so
repair_design left it unbuffered. Placement now lifts the case analysis on
scan_en while the nets are repaired.

Paths for the RTL
-----------------

Worst setup endpoints grouped by the units at their two ends
(``reports/4_place_units.rpt``):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from, to
     - cause
   * - -123.5
     - 230
     - ``u_core.even_q`` to ``u_writer``
     - one phase flop drives the writer, lookup, scanner, chunk addresses and FIFOs
   * - -122.2
     - 290
     - ``u_core.even_q`` to ``u_lookup``
     - as above
   * - -118.4
     - 54
     - ``u_lane1_fifo.read_pointer_q`` to ``u_merge.in_data``
     - eight-way FIFO read and four-way lane select in one cycle
   * - -117.6
     - 248
     - ``u_parse.beat_data`` to ``u_writer``
     - parse's ready and beat fields reach back into the merge and FIFOs
   * - -115.5
     - 309
     - ``u_egress.queue_read_q`` to ``eg_data``
     - output select
   * - -114.3
     - 140
     - ``eg_ready`` to ``u_egress.skid_q``
     - the 450 ps input reaches 280 data inputs

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 01
     - change for run 02
   * - scan-out ports
     - on the shared tie net
     - a net and buffer each
   * - scan_en
     - one net, 18,794 loads
     - buffered by repair_design
   * - core_clk WNS / TNS
     - -123.5 ps / -139.8 ns
     - see run 02

The clock tree, routing and the shift-mode constraints were not run here.

Run 03: buffers kept, placed timing near closure
================================================

This run placed the RTL of the next revision with the synthesis buffers
kept. Worst slack rose from -399.5 to -54.2 ps, and what remains are paths
that the RTL can shorten.

Synthesis gave 71,563 cells (20,305 flops, 6,643 inverters, 5,395 buffers)
in 29,910 um2. The die stayed at 302.400 x 203.040 um.

::

   [INFO RSZ-0038] Inserted 3569 buffers in 972 nets.
   [INFO RSZ-0094] Found 1583 endpoints with setup violations.
   setup core_clk   wns     -54.2 ps  tns      -7946.4 ps
   setup rx_fclk0   wns     503.8 ps  tns          0.0 ps
   hold core_clk    wns      -4.2 ps  tns        -54.3 ps
   cells 75149, cell area 13170 um2, utilization 55.2%, SLVT 10.0%

.. image:: run03_place.png
   :width: 600

Paths for the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from, to
     - change
   * - -54.2
     - 139
     - ``u_parse.beat_data`` to ``u_writer.first_number_q``
     - compute the chunk numbers from registered header fields
   * - -48.8
     - 27
     - ``u_core.even_q`` to ``u_free/wdata_in``
     - give each unit its own copy of the phase flop
   * - -45.1
     - 8
     - ``u_lookup.found_first`` to ``u_link/raddr_in``
     - register the link address
   * - -43.0
     - 17
     - ``u_link/rdata_out`` to ``u_chunk2/addr_in``
     - a register between the link read and the chunk address
   * - -36.1
     - 131
     - ``u_hole_merge.end_valid_q`` to ``u_lookup.found_hole``
     - the bypass compare, inside the planned loop
   * - -14.4
     - 27
     - ``u_context/rd_out`` to ``u_context/wd_in``
     - read data written back in the same cycle

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 02
     - run 03
   * - core_clk WNS
     - -399.5 ps
     - -54.2 ps
   * - core_clk TNS
     - -317.7 ns
     - -7.9 ns
   * - buffers added by repair_design
     - 9,225
     - 3,569
   * - placement stage time
     - 13 min 28 s
     - 7 min 30 s

The RTL changed between the two runs, so the gain is not the buffers'
alone. The clock tree and routing were not run.

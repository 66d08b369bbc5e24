Run 06: placement gate for CI
=============================

This run placed the RTL of the latest revision and was the first to pass the
CI target ``make ci-place`` on the real design.

Synthesis gave 66,483 cells (18,365 flops, 46 clock gates, 6,134 inverters,
5,302 buffers) in 29,151 um2. The die is 298.944 x 200.880 um.

::

   setup core_clk   wns    -136.0 ps  tns      -2283.4 ps
   setup rx_fclk0   wns     503.9 ps  tns          0.0 ps
   hold core_clk    wns     -11.9 ps  tns       -585.1 ps
   cells 69746, cell area 12226 um2, utilization 54.8%, SLVT 9.8%
   Total          6174626       1379887           22.35%             0 /  0 /  0

.. image:: run06_place.png
   :width: 600

Of 27 failing endpoints, 25 run from the writer's phase copy
``u_core.even_writer`` to ``u_writer.popped_any_q``, through 16 gates and
nine wire buffers: the chunk grant, built from the phase and the emitter's
request, decides the pop in the same cycle. The phase of the next cycle is
known a cycle early, so the grant can be registered. The other two run from
``u_link/rdata_out[47]`` to ``u_chunk0/ce_in``, a regfile read that reaches
a chunk enable in the same cycle.

CI gate
-------

In shift mode the first check reported ``ci: FAIL 18542 unconstrained
endpoints in fre_shift.sdc``, of which 13,947 SI pins, 2,704 D pins and
1,602 SRAM data inputs. These are the flops behind clock gates, whose SE is
held at 1 in shift: OpenSTA passes no clock edge through such a gate, while
sign-off times them. The CI check now lifts the case analysis on scan_en in
shift mode and leaves out the scan enable pins, which are constant there.
What remained were only those pins:

::

   Warning: There are 18401 unconstrained endpoints.
     core_lane_reset_q[0]$_DFF_P_/SE

With that, both modes pass:

::

   ci: every endpoint constrained in fre_func.sdc
   ci: 11 macros checked
   ci: placed database passes
   ci: every endpoint constrained in fre_shift.sdc
   ci: placed database passes

A copy of the functional constraints with one ``get_pins`` that matches
nothing failed the target as it should:

::

   [WARNING STA-0363] pin 'no_such_cell/CLK' not found.
   ci: FAIL constraints of bad_func match nothing

From a clean build directory the target took about 10 minutes: synthesis
2.5, floorplan 0.3, grid 1.5, global placement 1 and the two checks 4.

Integration notes
=================

The block ``fre`` is one reassembly slice. The chip places four of them, one
behind each decrypt cluster, each next to its rules engine. It is a flat hard
block of about 290 by 195 um with its lanes on the west edge, its egress on
the east edge and everything else on the south edge. Port functions, the
lane word, the egress stream, the registers and the resets are specified in
``doc/interface.rst``. The floorplan, clocking and the derivations behind the
numbers below are in ``doc/plan.rst``.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - timing at the pins
   * - lane N (0 to 3)
     - west, lane 0 at the south
     - ``rx_fclkN``, ``rx_dataN[71:0]``, ``rx_pauseN``
     - data edges within 60 ps of the falling edge of ``rx_fclkN`` (0.565 to
       0.685 ns after its rising edge). ``rx_pauseN`` leaves a register on
       ``rx_fclkN`` and reaches its pin within one lane period.
   * - egress
     - east
     - ``eg_*``
     - 0.45 ns output delay, and 0.45 ns input delay on ``eg_ready``, both on
       ``core_clk``
   * - clock and reset
     - south, middle
     - ``core_clk``, ``rst_n``
     - ``rst_n`` asynchronous
   * - register port
     - south, west of ``core_clk``
     - ``reg_*``
     - asynchronous four-phase handshake. ``reg_ack`` and ``reg_rdata``
       leave registers on one ``core_clk`` edge and reach their pins within
       1 ns.
   * - test
     - south, east of ``core_clk``
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 4 ns input and output delay on ``scan_clk`` in shift mode

Signal pins are on M4 on the west and east edges and on M5 on the south
edge, and every bus runs in bit order from the south or the west. The order
along each edge is the team's pin order given in the plan's floorplan, and the
abstract keeps it. Each lane's 72 data pins are centred on its clock pin in a
group of about 48 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - notes
   * - ``core_clk``
     - 1.0 GHz
     - chip PLL
     - the block's tree is rooted at the die centre, at most 350 ps of
       insertion from the pin
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - 800 MHz
     - forwarded by the cluster with each lane
     - asynchronous to ``core_clk`` and to each other, one short tree a lane,
       at most 350 ps of insertion
   * - ``scan_clk``
     - 100 MHz
     - tester
     - shift mode only, reaches every domain through its clock mux

No clock is generated inside the block and none leaves it. The Liberty model
carries the insertion of each tree, so the top times its ports against the
block's pins.

What the top must guarantee
---------------------------

* At most four more valid words reach the block's pins after the first
  rising edge of ``rx_fclkN`` at which ``rx_pauseN`` is high at the pin. The
  count is taken at the block's pins, so the flight of pause to the cluster
  and of the words back, and the cluster's own sampling, are the top's and
  the cluster's to cover. The block brings pause to its pin within one lane
  period of its register's edge.
* Each lane's data meet their timing at the pins with the forwarded clock in
  the middle of the group. The block keeps its own pin-to-D less pin-to-CK
  spread within 120 ps over the 72 capture flops.
* ``reg_addr``, ``reg_wr`` and ``reg_wdata`` are stable from at least 2 ns
  before ``reg_req`` rises until ``reg_ack`` has fallen. The requester
  synchronizes ``reg_ack`` and takes ``reg_rdata`` only after it has seen
  ``reg_ack`` high.
* ``rst_n`` stays low for at least 16 cycles of ``core_clk`` and of every
  lane clock (20 ns), with every clock running. Software holds a
  ``CTRL.LANE_RESET`` bit set for at least 16 cycles of that lane's clock
  (20 ns) and waits for ``STATUS.INIT_DONE`` after a chip reset, about
  200 core cycles.
* ``scan_mode`` and ``scan_en`` are held low in functional operation.
* The chip's buses over the block use only the reserved M7 tracks.
* The chip's grid feeds the block's M9 supply pins at the assumed bump sites
  and keeps its own drop to those pins within its share of the chip's budget.

A lane that is not used may have its clock stopped. It then stays in reset in
both of its domains and the rest of the block runs. Its ``rx_pauseN`` is not
driven to a defined level and should be left unconnected or ignored.

Reserved M7 tracks
------------------

A third of the M7 tracks over the whole block is left to the chip. M7 runs
north and south with a 0.064 um pitch, and we reserve 16 tracks in every 48,
as strips 1.024 um wide every 3.072 um from the south to the north die edge,
spread evenly from the west edge to the east edge. The abstract shows every
strip as an M7 blockage, with the strip edges midway between tracks. The
block's own M7 signals and power straps lie only between the strips. M8 and M9
carry only the block's power.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9. We
assume a chip bump lattice with a site of each rail every 50 um in both
directions, ``VSS`` at multiples of 50 um and ``VDD`` offset by 25 um in x
and y from the block's south-west corner. Each site is a pin of 16 um on the
rail's M9 strap. On the 290 by 195 um die there are 24 ``VDD`` and 15 ``VSS``
sites.

.. list-table::
   :header-rows: 1

   * - rail
     - sites (x, y in um)
   * - ``VDD``
     - x = 25, 75, 125, 175, 225, 275 and y = 25, 75, 125, 175
   * - ``VSS``
     - x = 50, 100, 150, 200, 250 and y = 50, 100, 150

The block's static drop is signed off at 3% of the SS supply, 18.9 mV at
0.63 V, on each rail with these feed points and with the macros at 8, 4 and
3 mW (estimates). That 3% is the block's share. The drop in the chip's grid
from the bumps to these pins adds to it, and a chip whose bumps do not fall on
these sites must run the block's drop again with its own feed points.

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the repository.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the final layout. The fakeram macros have no layout of their own, so
       their cells are empty in it.
   * - LEF abstract
     - outline, pins on their edges in the team's pin order, ``VDD`` and
       ``VSS`` pins on M9 at the bump sites, the reserved M7 strips and
       blockages over the rest of M1 to M7
   * - Liberty
     - timing model of the block at the slow and fast corners, from the final
       layout
   * - netlist
     - the final Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - ``constraints/fre_func.sdc`` and ``constraints/fre_shift.sdc``, the
       functional and shift modes
   * - per-lane timing report
     - for each lane, capture skew, insertion, the pin-to-D less pin-to-CK
       spread over its 72 capture flops, and setup and hold slack at each
       corner

Every figure that rests on the fakeram views (SRAM timing, macro power and
the drop) is an estimate, because those views are abstracts with a
typical-only timing model.

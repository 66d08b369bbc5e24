Integration notes
=================

The block ``fre`` is one reassembly slice. The chip places four of them, one
behind each decrypt cluster and next to its rules engine. It is a flat hard
block of 295.92 by 198.72 um with its lanes on the west edge, its egress on
the east edge and the clock, reset, register port and test pins on the south
edge. The north edge has no pins. Port functions, the lane word, the egress
stream, the registers and the resets are specified in ``doc/interface.rst``,
and the derivations behind the figures below are in ``doc/plan.rst``.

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
     - ``rst_n`` asynchronous, bounded to 1 ns from the pin to every reset
       synchronizer
   * - register port
     - south, west of ``core_clk``
     - ``reg_*``
     - asynchronous four-phase handshake. Inputs are bounded to 2 ns from
       the pins, and ``reg_ack`` and ``reg_rdata`` reach their pins within
       1 ns of their ``core_clk`` edge.
   * - test
     - south, east of ``core_clk``
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 4 ns input and output delay on ``scan_clk`` in shift mode

Signal pins are on M4 on the west and east edges and on M5 on the south
edge. The order and position of every pin are given in ``doc/interface.rst``
(Pin order), and the abstract places its pins in that order.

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
     - the block's tree starts at the clock mux beside the ``core_clk`` pin
       in the middle of the south edge. The same clock must run the rules
       engine, because the egress is timed against it.
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - 800 MHz
     - forwarded by the cluster with each lane
     - asynchronous to ``core_clk`` and to each other, one short tree a lane
   * - ``scan_clk``
     - 100 MHz
     - tester
     - shift mode only, reaches every domain through its clock mux

No clock is generated inside the block and none leaves it. The Liberty views
carry the insertion delay of each tree, so the chip times its ports against
the block's pins.

Each lane is a forwarded-clock group. Its clock pin sits in the middle of its
72 data pins, with ``rx_dataN[0]`` to ``[35]`` south of it and ``[36]`` to
``[71]`` north of it, and ``rx_pauseN`` just north of the group. The cluster
must route a group as one matched bundle, so that the data edges stay within
60 ps of the falling clock edge at the block's pins. Inside, the 72 capture
flops stand in a column against the pins, and the block keeps its own
pin-to-D less pin-to-CK spread within 120 ps. Lanes share nothing before the
FIFO read side, so a lane can run at any phase and drift against the others.

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer in
each of the five domains. It must stay low for at least 16 cycles of
``core_clk`` and of every lane clock, with every clock running, which is
20 ns at 800 MHz. After release the core clears its context table and fills
the free list. Software waits for ``STATUS.INIT_DONE``, which rises when
that ends, and the lanes' pause outputs fall a few lane cycles later.

A lane is reset alone by setting its bit of ``CTRL.LANE_RESET`` for at least
16 cycles of that lane's clock. A lane whose clock does not run stays in reset
on its core side and the rest of the block runs. Its ``rx_pauseN`` is a
register of the stopped clock and should be ignored.
Another lane reset of at least 16 of the lane's cycles, made while its clock
runs, or a chip reset brings the lane back.
``doc/interface.rst`` (Resets) gives what each reset does, and
``doc/plan.rst`` (Resets) gives the reason for each length.

While ``scan_mode`` is high the reset synchronizers are held released, so
``rst_n`` has no effect in shift mode.

Register port
-------------

The requester sets ``reg_addr``, ``reg_wr`` and ``reg_wdata`` at least 2 ns
before it raises ``reg_req`` and holds them until it has seen ``reg_ack``
fall. The block passes ``reg_req`` through a two-flop synchronizer on
``core_clk``, takes the address and data with the synchronized request,
performs the access and raises ``reg_ack`` with ``reg_rdata`` from registers
on the same edge. The requester synchronizes ``reg_ack`` on its own clock and
takes ``reg_rdata`` once it has seen ``reg_ack`` high, which leaves the data
at least one synchronizer stage to settle. It then lowers ``reg_req``, and the
block lowers ``reg_ack`` and clears ``reg_rdata`` to zero. Nothing in the
port depends on the requester's clock, so any requester clock works.

Egress
------

A beat moves on each rising edge of ``core_clk`` at which ``eg_valid`` and
``eg_ready`` are both high. ``eg_valid`` and the beat come from an output
register with a skid entry behind it, so no combinational path runs from
``eg_ready`` to any output. The rules engine may hold ``eg_ready`` low for as
long as it needs. The block then fills its queues and raises the lanes'
pause, and no beat is lost. While ``rst_n`` is
low ``eg_valid`` is low, and a beat that was waiting when the reset came is
withdrawn.

What the chip must guarantee
----------------------------

* At most four more valid words reach the block's pins after the first
  rising edge of ``rx_fclkN`` at which ``rx_pauseN`` is high at the pin. The
  count is taken at the block's pins, so the flight of pause to the cluster
  and of the words back, and the cluster's own sampling, are the chip's and
  the cluster's to cover.
* Each lane's data meet their window at the pins with the forwarded clock in
  the middle of the group.
* The register port inputs are stable as stated above, and ``reg_rdata`` is
  taken only after ``reg_ack`` has been seen high.
* ``rst_n`` and the lane resets meet their minimum lengths.
* ``scan_mode`` and ``scan_en`` are held low in functional operation.
* The chip's buses over the block use only the reserved M7 tracks below.
* The chip's grid feeds the block's M9 supply pins at the assumed bump sites
  and keeps its own drop to those pins within its share of the chip's
  budget.

Scan
----

The flow swaps every functional flop for its scan twin (``SDFH``) and
stitches 16 chains after global placement (``flow/scripts/scan_stitch.tcl``).
No chain crosses a clock domain, so none needs a lockup latch, and no chain
ends on the first stage of a synchronizer. Flops are ordered by location, in
strips from west to east walked up and down, so each chain starts and ends
near the south edge.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops a chain (run 11 netlist)
   * - 0 to 7
     - ``core_clk``
     - 1,212 or 1,213
   * - 8 and 9, 10 and 11, 12 and 13, 14 and 15
     - ``rx_fclk0`` to ``rx_fclk3``, two a lane
     - 1,081

The run 11 netlist has 18,346 scan flops, all on chains, and 10 flops without
scan (the reset synchronizers and the like). Chain N runs from
``scan_in[N]`` to ``scan_out[N]``, and the pins alternate along the south
edge as ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on. Each
chain ends in a buffer that drives its ``scan_out`` pin. The kit's scan flop
has only an inverted output, which the chain uses, so every flop inverts the
shifted bit and a chain of odd length inverts as a whole.
``build/flow/reports/scan_chains.txt`` lists each chain's flops in shift
order.

The modes are selected by two static pins.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - what happens
   * - functional
     - 0
     - 0
     - every domain runs on its own clock, clock gates follow their enables
   * - shift
     - 1
     - 1
     - every clock mux passes ``scan_clk``, the reset synchronizers are held
       released, every scan flop takes its scan input and every clock gate
       is open

Shift runs at 100 MHz. The longest chain holds 1,213 flops and loads in
12.1 us. Shift mode is constrained by ``constraints/fre_shift.sdc`` with
4 ns of input and output delay on every port. A capture with ``scan_mode``
high and ``scan_en`` low is neither constrained nor simulated. The
project's scan shift simulation (``make check-scan``) shifts through every
chain of the final netlist.

Reserved M7 tracks
------------------

The chip's buses between the crypto clusters and packet memory take a third
of the M7 tracks over the whole block. M7 runs north and south with a
0.064 um track pitch, and we reserve 16 tracks in every 48. Each reserved
strip is 1.024 um wide, the strips repeat every 3.072 um from x = 2.032 um,
and each runs from the south to the north die edge, with its edges midway
between tracks. The frozen die holds 96 strips (``flow/floorplan.tcl``,
M7 RESERVATION). The block's own M7 wires and its M7 power straps lie only
between the strips. M8 and M9 carry only the block's power.

The abstract leaves the strips open. It obstructs the whole block on every
layer from M1 to M9 except M7, where it obstructs only the space between the
strips. ``make views`` checks the final GDS against it, so that no M7 shape
of the block lies in a strip or outside the abstract's M7 obstruction
(``scripts/check_abstract_m7.py``).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are its
M9 straps, 2.0 um wide and running the height of the core. The straps
alternate between the rails every 25 um, and every 25/3 um over the chunk
buffer, which draws about 2.2 W/mm2 against 1.55 W/mm2 on average. Below them
the grid has M8 straps alternating every 25/3 um, M7 straps in the free part
of the M7 reservation, M5 and M6 straps at a 5.4 um pitch and M1 and M2
rails on the rows (``flow/pdn.tcl``).

For the drop analysis we assume a chip bump lattice with a site of each rail
every 50 um in both directions, ``VSS`` at multiples of 50 um and ``VDD``
offset by 25 um in x and y, from the block's south-west corner. Each site is
a pad of 16 um on the rail's M9 strap, which the analysis feeds at five
points 4 um apart (``signoff/fre.toml``, ``[power]``). On the frozen die this
gives 24 ``VDD`` and 15 ``VSS`` sites.

.. list-table::
   :header-rows: 1

   * - rail
     - sites (x, y in um)
   * - ``VDD``
     - x = 25, 75, 125, 175, 225, 275 and y = 25, 75, 125, 175
   * - ``VSS``
     - x = 50, 100, 150, 200, 250 and y = 50, 100, 150

The drop is taken at SS with the macros at 8 mW for each 256x256, 4 mW for
each 64x256 and 3 mW for each 128x64, 58 mW in all (estimates). The limit is
3% of the SS supply on each rail, 18.9 mV at 0.63 V. That 3% is the block's
share, since the drop in the chip's grid from the bumps to these pins adds to
it. A chip whose bumps do not fall on these sites must run the block's drop
again with its own feed points.

The drop measured on the final layout is given in the README's targets
table.

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/views``,
with one OpenROAD session for each Liberty corner. The per-lane timing report
comes from ``make lane-timing`` (``scripts/lane_timing.sh``), on the
parasitics of the signoff run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``7_final.gds``
     - the final layout. The fakeram macros have no layout of their own, so
       their cells are empty in it.
   * - LEF abstract
     - ``fre.lef``
     - outline, signal pins in the order of the pin-order table of
       ``doc/interface.rst``, the M9 supply straps as ``VDD`` and ``VSS``
       pins, and an obstruction over the block on M1 to M9 that leaves the
       reserved M7 strips open
   * - Liberty
     - ``fre_SS.lib``, ``fre_TT.lib``, ``fre_FF.lib``
     - timing model of the block in functional mode, written from the final
       layout and its extracted parasitics with ``constraints/fre_func.sdc``
       less its port driving cell
   * - netlist
     - ``7_final.v``
     - the final Verilog netlist, scan chains stitched
   * - SPEF
     - ``7_final.spef``
     - parasitics extracted from the final layout, with one rule set for
       every corner
   * - SDC
     - ``fre_func_SS.sdc`` to ``fre_shift_FF.sdc``, one for each mode and
       corner
     - the functional and shift modes in hand-off form: each port delay
       carries the clock arrival that the working constraints' mean-arrival
       helper resolved to on the final layout at that corner, so they read
       without anything outside the delivered files and hold for that layout
       and corner only. ``scripts/handoff_sdc.tcl`` times both forms on the
       final database and compares their slacks.
   * - per-lane timing report
     - ``lane_timing/``
     - for each lane and corner, the capture skew, the insertion and the
       pin-to-D less pin-to-CK spread over its 72 capture flops, with each
       flop's own figures and the worst setup and hold slack against the pin
       window

Shift timing behind the clock gates: the kit's sequential libraries give
the clock gate's CLK to GCLK arc the condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held at 1 in shift, OpenSTA passes no clock edge through that
arc and leaves every register behind a gate untimed, which hides shift hold
misses at the first flop of a chain (run 13: -8.1 ps of hold read with the
kit's files, -79.9 ps at sign-off). The flow's shift sessions, the hand-off
comparison and sign-off read copies of those libraries without the
condition (``flow/scripts/icg_liberty.sh``); a top that times the block
flat in shift needs the same.

The fakeram Liberty files are typical only, and the same file is read at
every corner. Every figure that rests on them is therefore an estimate:
the SRAM paths in each Liberty view and in sign-off's timing, the hold
buffers at the SRAM inputs, the macro power and the drop.

Known limits
------------

The block is signed off, and ``README.md`` names the run. What stays open
is listed here.

* Hold at FF inside the block has +6.2 ps of slack in the functional mode
  and +6.3 ps in shift, beyond the 8 ps hold uncertainty (run 19). The ECO
  leaves that margin because a top that times an ASAP7 block flat has read
  hold inside it 4 to 6 ps worse than the block alone. These figures rest
  on the block's own extraction and on the driving cell that
  ``constraints/fre_func.sdc`` puts on ``core_clk``, and no flat timing of
  a top with this block was run.
* Long packets on every lane hold the slice far below its share (review
  finding R3). The merge holds a lane for a whole packet, so with 1,500-byte
  packets on all four lanes the slice carries 40 Gb/s when the clusters stop
  at the first edge of pause and 53 Gb/s when they send their whole stop
  distance, against the 200 Gb/s that is its quarter of the chip. No accepted
  depth removes this, and it stays open with the chip team as the plan
  states. The throughput targets, which are in bursts, are met.
* A lane alone runs below its own rate at the built depth of 6 (R14). Pause
  rises while the merge serves the lane, because a beat stays counted for
  longer than the time between beats. With 1,500-byte packets a lane whose
  cluster stops at the first edge of pause sends on 75.5% of its edges
  (38.4 Gb/s), and one whose cluster sends its four words after pause on
  98.4% (50.0 Gb/s). By the plan's derivation depth 8 would keep a served
  lane at its full rate, 50.8 Gb/s with such packets, less a stop at the
  start of each packet that leaves about 96% and 98%. The RTL is frozen at
  depth 6, and the bench runs that depth only.

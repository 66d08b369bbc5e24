Run 05: first clock tree
========================

This run took the RTL of the next revision through placement and into the
clock tree. The tree is far from the targets, and the run showed why.

Placement was close to closure: WNS -54.4 ps and TNS -0.29 ns on core_clk
over 11 endpoints, 69,389 cells, utilization 54.8%, SLVT 10.2%. The die
shrank with the RTL to 298.944 x 200.880 um.

Clock gates
-----------

The RTL now gates most wide registers through 46 clock gates, most with 256
to 767 flops each. The tree builder puts the gates of each clock on a tree of
their own, builds a deeper tree below each gate, and balances the free
register tree against the gates' tree with delay buffers:

::

   [INFO CTS-0011]  Clock net "core_clock" for macros has 22 sinks.
   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 2468 sinks.
   [INFO CTS-0010]  Clock net "u_core.u_lookup.clock_found" has 767 sinks.
   [INFO CTS-0036]  inserted 20 delay buffers

On core_clk the flops then see 207 to 569 ps of latency, against the
specification's 350 ps insertion and 80 ps skew. The free registers sit
behind six delay buffers and seven levels of BUFx12f, and a leaf buffer
alone took 108 ps.

SRAM clock pins
---------------

The first version of the step that hangs the SRAM clock pins on the register
tree took any net with a load other than a tree buffer, and so put most of
them on the root net beside the clock gates:

::

   cts: u_core.u_chunks.u_chunk0/clk on core_clock, 148.3 um from its nearest pin
   1042.52 source latency u_core.u_hole_merge.g_patch[4].slot[0]$_SDFF_PP0_/CLK ^

The step now takes only leaf nets that drive flops, through tree and delay
buffers. Even so, one leaf took four SRAM pins 34 um away and reached the
chunk pair at 729 ps, 149 ps after its own buffer.

Trials
------

Each was run from the same placement and judged before timing repair:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS (ps)
     - hold WNS (ps)
     - lane hold WNS (ps)
   * - stock, SRAMs on the root net
     - -208.8
     - -361.4
     - -14.2
   * - gates copied to at most 64 flops each, SRAMs on a register leaf
     - -294.9
     - -249.6
     - -10.6
   * - as above, with -no_insertion_delay
     - -335.6
     - -231.1
     - -61.3

Copying each gate so that it drives at most 64 nearby flops (314 copies)
made the gated branches two levels deep, but the free register tree still
got eight delay buffers, and the flops still spread from 404 to 580 ps. The
copies were therefore not kept. ``-balance_levels`` gave the same tree as
the stock run. The tree for core_clk needs a structure of
our own: a trunk from the die centre whose taps feed the clock gates and the
free registers at equal depth, built with ``clock_tree_synthesis -clk_nets``
below the taps, and an SRAM clock pin driven by its own buffer from the
parent of a register leaf. The lane trees, whose capture flops stand at the
pins, came out at 104 to 248 ps.

Nothing after the clock tree was run on the real design.

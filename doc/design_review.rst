Design review
=============

Rows R1 to R13 are the faults found in the plan before design work, each
with the concrete case that fails, and rows C1 to C6 come from a second pass
over the fixed plan. Every case held against the plan as it then stood, and
the fixes below are in ``doc/plan.rst``, ``doc/interface.rst`` or the RTL.
Row R14 was found later against a figure of the plan that no kept bench had
measured. Rows D1 to D9 are faults found later by the testbench and the
flow. Runs named ``test=NAME`` are runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At depth 8 a 1,500-byte packet was paused with five to seven beats
       held, none of them a last beat. The merge never chose the lane, so its
       pause never fell.
     - serious
     - A lane is also eligible when it has reached its pause level.
     - ``test=lanes``, a 1,500-byte packet on one lane alone and on all four,
       at the built depth of 6. Depths 8 to 12 rest on the plan's derivation.
   * - R2
     - Back-to-back 40-byte packets. The words already in the block and those
       sent after pause closed four beats with three entries free, so an end
       beat was lost and two packets joined.
     - serious
     - The cluster's stop distance is stated as four words, and
       ``PAUSE_LEVEL`` (4) is derived from it, the write-side stages and the
       pause register. It covers every legal stream of any packet size, with
       a beat to spare for packets of 20 bytes or more. Depths 6 and 12 are
       shown to work.
     - ``test=lanes``, 20 and 40-byte packets against a cluster that sends
       exactly four more words, with the lane FIFO's assertion that no beat
       finds it full
   * - R3
     - With 1,500-byte packets on every lane the merge drains a lane's few
       buffered beats and then waits at the lane rate while the other lanes
       pause. The slice carries about 60 Gb/s at depth 8 and 65 at depth 12,
       against its 200 Gb/s share of the chip.
     - serious
     - None within the requirements. Merging at packet boundaries with 6 to
       12 entries cannot hide a lane's rate, and whole-packet buffering needs
       about 50 beats a lane. The plan states the bound, the throughput
       targets stand in bursts, and the conflict is left open with the chip
       team.
     - ``test=workload``, long-packet rate on all four lanes: 40 Gb/s with
       clusters that stop at the first edge of pause
       (``long_packet_gbps``), 53 Gb/s with clusters that send their whole
       stop distance (``long_packet_gbps_stop_distance``)
   * - R4
     - A 1,500-byte fragment read its set at its header. The scanner then
       evicted a timed-out context of the same set, and the fragment's commit
       wrote back the old word, so the evicted context was valid again with
       its chunks already freed.
     - serious
     - Every write to the key, context and hole SRAMs, evictions included,
       goes through the commit stage and its set-keyed bypass, and a pressure
       eviction rechecks the victim's valid bit and age stamp. C1 completes
       this fix.
     - ``test=evict``, a timeout in the set of a fragment in flight, with
       every datagram checked intact and ``FREE_CHUNKS`` back at 512
   * - R5
     - A 40,000-byte datagram in 1,480-byte fragments needs 649 chunks, and
       523 eight-byte fragments need 523, against a pool of 512. The datagram
       never completes and the scanner evicts every other context first.
     - serious
     - A chunk count in each context, ``MAX_CHUNKS`` that drops the datagram,
       a fragment short of chunks discarded before the free-list head moves,
       and the largest datagram stated (28,672 bytes).
     - ``test=chunks``, both cases, with the drop counters checked and
       512 chunks free afterwards
   * - R6
     - A lane reset during a 1,500-byte packet emptied both FIFO sides. Pause
       stayed low, the cluster went on sending into a receiver in reset, and
       the rest of the packet arrived after the reset without a start word.
     - serious
     - Pause is held high while the lane is in reset in either domain and
       during initialisation. The receiver drops words until a start of
       packet, and the merge ends the cut packet with its error flag.
     - ``test=reset_lane``, a long packet cut by its lane's reset with the
       cluster still sending, checking pause and that no partial packet
       leaves without its error flag
   * - R7
     - Fragment A committed to the hole, context and key SRAMs in the cycle in
       which fragment B, two cycles behind it, read them. Each macro has one
       address and one write enable.
     - serious
     - Reads in even cycles and writes in odd cycles. A header in the wrong
       phase waits one cycle, which the latency budget counts.
     - ``test=pipeline``, back-to-back 64 and 84-byte fragments with the SRAM
       wrappers' assertion that no cycle both reads and writes, and the
       fragment figure of ``test=workload``
   * - R8
     - Datagram X in two 60-byte fragments two cycles apart. The first
       allocated way 0 but its key was written at its commit, after the
       second had read the keys, so the second allocated another context and
       neither completed.
     - serious
     - The bypass holds the key, set and way of allocations not yet written,
       and a lookup compares against them ahead of the SRAM ways.
     - ``test=pipeline``, two-fragment datagrams back to back in both orders
   * - R9
     - Fragments of two datagrams in one set, two cycles apart. The second
       commit wrote the first datagram's record back as it stood before the
       first commit, because one context word holds both ways and the macro
       has no write mask.
     - serious
     - The bypass is keyed by set and holds the whole context word, from
       which every write is built.
     - ``test=pipeline``, back-to-back fragments of two datagrams of one set
   * - R10
     - The die draws about 1.55 W/mm2 and the chunk block about 2.2 W/mm2.
       Single feed points at a 50 um bump pitch gave 2.7% at 1.6 W/mm2,
       against a limit of 18.9 mV.
     - serious
     - Each bump feeds a 16 um pad footprint on M9, an M8 and an M9 strap of
       each rail pass every site, the straps are denser over the chunk block,
       and the limit is taken at the SS supply. The feed points are stated in
       the plan.
     - sign-off's drop check on the first routed database
   * - R11
     - A 92-byte fragment is three beats and two chunks, so with a strict even
       and odd split the writer drains such fragments at 0.75 beats a cycle.
     - minor
     - The writer and emitter use any cycle in which they address different
       pairs, and the phase rule only settles a clash on one pair.
     - ``test=workload``, a backlog of 92-byte fragments, and the beat figure
       at 100 or better
   * - R12
     - Every fakeram input needs about 58 ps of hold at FF with derate and
       uncertainty, 2 to 5 buffers on about 1,500 nets. These 3,000 to 7,500
       cells arrive after the depth has been chosen.
     - minor
     - The placed estimate counts the SRAM hold buffers, scan, clock trees and
       repair.
     - first placed and first routed cell counts against the estimate, in
       the run records
   * - R13
     - "Pins to the east at x 60" could be read as the pin edge, which would
       overlap the lane band.
     - minor
     - A table gives each column's west edge, pin edge and orientation.
     - the floorplan check in CI (macro columns, orientations, pin sides)
   * - R14
     - The plan said that at depth 6 a lane that the merge serves is stopped
       for moments and runs at about 95% of its rate, from a bench of the
       lane path that the repository does not keep. Lane 1 alone with
       back-to-back 1,500-byte packets, its cluster stopping at the first
       edge of pause, sends on 75.5% of its edges (38.4 of 50.9 Gb/s), with
       pause high on 24.4% of them. With a cluster that sends its four words
       after pause it sends on 98.4% (50.0 Gb/s).
     - serious
     - None at the frozen depth. A beat stays counted on the write side for
       longer than the 5 ns between beats, so pause rises while the lane is
       served, and the loss depends on what the cluster does after pause.
       By the plan's derivation depth 8 keeps a served lane at its full
       rate, 50.8 Gb/s with 1,500-byte packets, but each packet longer than
       the FIFO still waits for the pause level before the merge takes it,
       which leaves about 96% and 98% of the lane rate with the two
       clusters (derived, not run). The plan and the integration notes give
       the measured figures as a known limit.
     - ``test=workload``, ``lone_lane_percent`` and
       ``lone_lane_percent_stop_distance``, at the built depth of 6 only
   * - C1
     - A fragment's context word is built at its header and written at its
       commit, about 235 cycles later for 1,500 bytes at the lane rate. An
       eviction in the same set that commits in between, of another datagram
       or of the fragment's own, is undone when the fragment writes its whole
       word. The evicted datagram is valid again and its next fragment is
       linked to chunks that belong to others.
     - serious
     - An eviction whose set matches a fragment between lookup and commit is
       held back. After that commit the scanner reads the set again through
       the bypass, rechecks the victim's valid bit and age stamp, and only
       then evicts it and frees its chain.
     - ``test=evict``, a timeout in the set of a fragment in flight, and a
       datagram that times out during its own fragment
   * - C2
     - A fragment whose header gives a total length of 1,500 bytes but whose
       lane packet ends after 92 bytes, with good parity and no error flag,
       was committed, and the emitter later sent old buffer contents, which
       can be another SA's plaintext. A packet longer than its total length
       wrote past its reserved chunks.
     - serious
     - The parser counts the bytes received and compares them with the total
       length at the last beat, and a fragment whose count differs is
       discarded. The writer never stores bytes beyond the total length.
     - ``test=rules``, fragments shorter and longer than their total length
   * - C3
     - Two incomplete datagrams hold all 512 chunks and four lanes send
       28-byte fragments, 0.64 a cycle against the 0.5 accepted. Headers take
       every even cycle, the scanner never reads, and neither timeouts nor
       evictions happen again.
     - serious
     - After a fixed number of refused slots in a row, headers wait for the
       scanner's read and for its eviction's write. The limit is set longer
       than a burst of 64-byte fragments, which leave slots free, so their
       rate is kept.
     - ``test=chunks``, 28-byte fragments at 0.64 a cycle while two
       datagrams hold every chunk, checking that the chunks come back
   * - C4
     - A parity error inside a packet made the receiver drop the rest of the
       packet with its end, so the merge waited for an end that never came.
     - serious
     - The receiver writes a beat with end and error set before it drops
       words, and the room for that beat is part of the ``PAUSE_LEVEL``
       derivation. The damaged packet leaves with its error flag, and the
       other lanes go on.
     - ``test=lanes``, a parity error inside a packet while the other lanes
       carry traffic
   * - C5
     - Units 10 to 19 arrived as a last fragment, then units 5 to 9 as a last
       fragment, then units 0 to 4. The holes were filled and a datagram with
       two different ends was accepted as complete.
     - serious
     - A last fragment is accepted only inside the hole that is open at the
       top (to unit 8191). Otherwise the whole datagram is dropped and
       counted.
     - ``test=rules``, two last fragments with different ends, and a last
       fragment outside the open hole
   * - C6
     - A fragment with no payload (offset 4, more fragments set, total length
       20) was accepted and recorded a tail chunk that it did not own.
     - serious
     - The parser discards a fragment with no payload before the lookup, and
       it is counted in ``FRAGMENTS_BAD``.
     - ``test=rules``, a fragment without payload
   * - D1
     - With a lane paused and ``rst_n`` asserted, ``rx_pauseN`` fell for one
       lane cycle, because the FIFO's write side took its reset one cycle
       after the lane's reset synchronizer.
     - minor
     - The write side also takes the unregistered chip reset of its lane.
     - ``test=reset_chip``, pause checked at every lane edge of a reset
   * - D2
     - A fragment whose last chunk held a few bytes was written while the
       emitter sent another datagram, and those bytes came out wrong.
     - serious
     - Fixed in the core. The failing seeds of ``test=pipeline`` and
       ``test=rules`` pass since.
     - ``test=pipeline``, short last chunks written while a datagram leaves
   * - D3
     - Assertions fired before the first reset when the design started from
       a random state.
     - minor
     - Every check waits for a flag that is set by the unit's reset and read
       only by the assertions.
     - ``test=reset_chip`` and ``test=reset_lane`` from random starts
   * - D4
     - The first clock tree clocked the clock gates about 320 ps ahead of
       their flops and reached 555 ps of core insertion, with setup at
       -104 ps and hold at -57 ps after repair, and about 14,800 repair
       cells (finding R12's estimate of hold buffers is too low for it).
     - serious
     - The designed tree of ``flow/scripts/clock_trees.tcl``: clock gates
       split by location to at most 64 registers, a trunk to 64 taps and
       168 gates at equal depth, delay cells that balance the branches, and
       SRAM clock pins on free register leaves. Gates now sit one stage
       ahead of their registers, and setup after repair came to -5 ps at
       the tree. Core insertion stayed over 350 ps through run 16; since
       run 17 the balance cells are set again from the extracted wires of
       the routed tree, and insertion is 335.0 ps at SS.
     - runs 09 and 10
   * - D5
     - The placer put all five clock muxes together near the die's centre,
       so ``core_clk`` took 106 ps from its pin to its mux and each lane's
       mux drove its capture tap over 90 um with 160 ps edges.
     - serious
     - Each mux is moved to its clock's pin before the tree is built
       (``fre_tree::place_at_port``); the lane capture trees are then
       129 ps deep.
     - run 09, trials a and b
   * - D6
     - Fill after the detailed route stopped with DPL-0050: the fill list
       held only LVT cells, and the ECO and repair had left SLVT cells in
       every row.
     - minor
     - Fill and decap of both flavours, in the ECO stage
       (``flow/eco_apply.tcl``).
     - run 11
   * - D7
     - The ECO's database had lost every patch wire of the router (28,089
       M2 minimum-area misses in ``routing``, 26 shapes missing from the
       GDS in ``lvs`` and ``drc``): it was written after extraction, which
       drops them.
     - serious
     - The ECO runs in two sessions; the database is written before the
       only extraction of its session.
     - run 11, second signoff run
   * - D8
     - Stacked macros abut, so five pins 48 nm from a macro's edge face the
       neighbour's M4 obstruction across the edge; 17 router iterations
       left those five spacing violations.
     - minor
     - None in this pass: a gap between stacked macros needs a new
       floorplan and a whole new layout. Listed in ``signoff/pending``.
     - run 11
   * - D9
     - One tie-low cell drives 354 pins across the die (reset synchronizers'
       first stages and SRAM data inputs), with an 18.4 ns edge at SS, and
       313 ports meet logic without a buffer.
     - minor
     - None in this pass: the flow needs tie-fanout repair and port buffers
       from the floorplan on. Listed in ``signoff/pending``.
     - run 11

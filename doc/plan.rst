Fragment reassembly engine plan
===============================

The block ``fre`` is one slice of the inner-fragment reassembly engine of the
IPsec gateway. The chip has four slices, one behind each decrypt cluster, for
800 Gb/s of ESP tunnel traffic. A slice receives decrypted inner IPv4 packets
on four 72-bit lanes at 800 MHz, merges them at packet boundaries into one
256-bit pipeline at 1.0 GHz, reassembles fragmented datagrams in a common
chunk buffer and sends whole packets and datagrams to the rules engine on one
valid and ready stream. Unfragmented packets pass through.

The block is one flat level in ASAP7 with about 50,000 placed cells and eleven
SRAM macros. We keep it flat because 50,000 cells route in one run, and the
lane matching that a partition would give is obtained by placement and a
clock structure of its own for each lane.

Everything that can be seen at the ports and registers is specified in
``doc/interface.rst``. This plan does not repeat it. It gives the design, the
sizes and margins that follow from it, and the floorplan and clocking.

Data path
---------

Packets flow from west to east. A lane receiver captures 72-bit words at the
pins, checks them and packs four data words into a beat. An asynchronous FIFO
carries the beats into the core clock, and the merge takes the lanes round
robin, one whole packet at a time. The parser classifies each packet.
Unfragmented packets go through the bypass queue to the egress. Fragments are
looked up in the context table, merged into their datagram's hole list and
written to chunks. When a datagram has no holes left, the emitter walks its
chain, realigns the data, rewrites the IPv4 header, frees the chunks and sends
the datagram.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lane_rx`` (x4)
     - ``rx_fclkN``
     - capture register at the pins, parity and framing checks, packs data
       words into 280-bit beats, ends a damaged packet with an error beat
   * - ``lane_fifo`` (x4)
     - ``rx_fclkN`` and ``core_clk``
     - asynchronous FIFO of ``LANE_FIFO_DEPTH`` beats with Gray pointers,
       the lane's pause register, a 280-bit head register on the read side
       that takes each entry as soon as the synchronized write pointer shows
       it, and the read-side flags that the merge uses
   * - ``merge``
     - ``core_clk``
     - round robin over the lanes at packet boundaries, ends a packet cut by
       a lane reset, holds up to two beats (output register and skid) so that
       the core's ready loads only the output register
   * - ``parse``
     - ``core_clk``
     - IPv4 header checks, fragment classification, key and set, byte count
       against the total length, empty fragments discarded
   * - ``lookup``
     - ``core_clk``
     - reads the set's keys, context word and hole lists, compares both ways
       and the commit bypass
   * - ``hole_merge``
     - ``core_clk``
     - the one-cycle hole-merge and free-list-head loop, commit at the last
       beat, the set-keyed commit bypass
   * - ``writer``
     - ``core_clk``
     - strips the header of non-first fragments, stages 64-byte chunks,
       writes chunks and links
   * - ``emitter``
     - ``core_clk``
     - walks a completed chain, realigns it, rewrites the header, frees the
       chunks
   * - ``egress``
     - ``core_clk``
     - bypass queue of four beats, round robin between bypass and emitter at
       packet boundaries, output register
   * - ``scanner``
     - ``core_clk``
     - timeout scan, oldest-first eviction under pressure, chain freeing
   * - ``regs``
     - ``core_clk``
     - four-phase register port, control, status and counters

A beat is 256 data bits with start, end, a 5-bit empty count, an error flag
and the 16-bit SA index, 280 bits in all. The descriptor word of a lane packet
carries only the SA index, which the packer moves into the beat's sideband, so
a 64-byte fragment is two beats.

Memories
--------

Every macro is clocked by ``core_clk``. The regfiles' two clock pins are tied
to it. Instance names end in the names below, which the floorplan script finds
by query.

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - instances
     - organisation
   * - chunk buffer
     - ``fakeram7_256x256``
     - ``u_chunk0`` .. ``u_chunk3``
     - 512 chunks of 64 bytes in two pairs, each chunk split over the two
       macros of its pair
   * - keys
     - ``fakeram7_64x256``
     - ``u_key0``, ``u_key1``
     - one macro a way, one 104-bit key a set
   * - context state
     - ``fakeram7_64x256``
     - ``u_context``
     - one word a set, holding both ways' 128-bit records
   * - hole lists
     - ``fakeram7_64x256``
     - ``u_hole0``, ``u_hole1``
     - one macro a way, up to seven holes and a count a set
   * - links
     - ``fakeregfile_128x64``
     - ``u_link``
     - 512 entries of 16 bits, four a word, written by mask
   * - free list
     - ``fakeregfile_128x64``
     - ``u_free``
     - circular queue of 512 chunk numbers, four a word

The writer writes a whole chunk into one pair in one cycle, and the emitter
reads a whole chunk from one pair. They use the pairs freely and settle a
clash on one pair by the phase of the cycle, as the core pipeline below gives
in detail. Each is then sure of one chunk every two cycles, which is one beat
a cycle with full chunks, and the cycles in which they address different pairs
serve partly filled chunks (a 92-byte fragment is three beats and two chunks).
A strict split of the cycles would hold such fragments to 0.75 beats a cycle.

The key, context and hole macros are single-port, and every fragment reads
and writes each of them once. A fragment two cycles behind another would
read the macros in the cycle of the first one's commit, so reads and writes
take alternate cycles by the phase rule of the core pipeline. Every write,
evictions included, goes through the commit stage.

After a chip reset an initialisation sequence clears the context words and
fills the free list. The lanes stay paused until it ends.

The fakeram views are abstracts with a typical-only timing model. Every figure
below that rests on them (SRAM timing, power and the hold buffers at their
inputs) is an estimate. The shipped models of ``fakeram7_64x256`` and
``fakeregfile_128x64`` do not match their views, so the project keeps its own
behavioural models of all three macros with the views' ports. A regfile read
and write of the same address in one cycle returns the old data, and the RTL
does not depend on it.

.. include:: pipeline.rst

Lane arbitration
----------------

The merge serves one lane at a time and switches only at packet boundaries,
because a packet's beats must reach the core together. A lane is eligible when
its FIFO holds the last beat of a packet or has reached its pause level. The
second condition matters for packets longer than the FIFO, which never hold a
last beat while they wait. Without it a lane stopped by pause in mid-packet
would never be chosen and never drained.

Among eligible lanes the merge picks round robin, starting after the lane it
served last. "Evaluation of Real-Time Interconnection Networks", section 2,
shows that round robin bounds the worst-case wait of an input at N transfers
when every input wants the same output, while random and fixed priority leave
it unbounded. The merge is such an output with four inputs, so an eligible
lane waits for at most three packets, one from each other lane, before its own
is taken.

The merge holds a lane for as long as its packet takes to arrive. A packet of
``L`` bytes is a descriptor and ``ceil(L/8)`` data words, and once its buffered
beats are drained the rest comes at the lane rate of one word every 1.25 ns.
The time for which the merge can hold a lane is therefore at most
``1.25 ns * (1 + ceil(L/8))``, and the worst wait of a lane is three times that
of the longest packets on the other lanes. This assumes that the rules engine
keeps ``eg_ready`` high and that the cluster resumes at once when pause falls.
Otherwise their delays add.

.. list-table::
   :header-rows: 1

   * - longest packet
     - words
     - merge hold (ns)
     - worst wait of a lane (core cycles)
   * - 64 bytes
     - 9
     - 11.25
     - 34
   * - 1,500 bytes
     - 189
     - 236.25
     - 709
   * - 9,000 bytes
     - 1,126
     - 1,407.5
     - 4,223
   * - 65,535 bytes (IPv4 limit)
     - 8,193
     - 10,241.25
     - 30,724

A packet that is already buffered is taken at the core's rate, which is
faster, so the lane rate gives the bound.

We do not use fixed priority because a lane with back-to-back packets always
holds a last beat and so is always eligible. A lower lane would then never be
served, its pause would stay high and its cluster would stall for as long as
the higher lane had traffic, which is the unbounded case of "Evaluation of
Real-Time Interconnection Networks", section 2. We do not use oldest-first
either. "Evaluation of Real-Time Interconnection Networks", section 3, shows
its gain in multistage networks where packets meet at every stage, but the
merge is a single stage with four inputs, where round robin already gives the
bound of N, and age stamps on every lane would add cost for no gain in the
worst case.

The egress uses round robin between the bypass queue and the emitter, at
packet boundaries, for the same reason. A reassembled datagram waits for at
most one unfragmented packet, and the other way round.

Pause
-----

Each lane FIFO drives its lane's ``rx_pause`` from a register on the lane
clock. Pause is high while the write side sees ``PAUSE_LEVEL`` or fewer free
entries, while the lane is in reset in either domain and until the
initialisation after a chip reset has ended. The write side counts free
entries against the read pointer as it last saw it through the synchronizer.
That copy can only lag, so the count can only be too low, which raises pause
early and never late. The synchronizer delay therefore enters the lane's rate
(below) but not the threshold.

``PAUSE_LEVEL`` must cover every beat that can still be written after the
write that reached the level. We count lane words after the word that closed
that beat, in lane cycles at the pins.

.. list-table::
   :header-rows: 1

   * - item
     - words
     - reason
   * - write-side stages behind the closing word
     - 3
     - the closing word is captured, decoded, put in the beat register and
       written in four edges. The pause register loads on the edge of the
       write, from the next write pointer, so the words captured on the three
       edges after the closing word are already in the block.
   * - the edge at which pause is first high at the pin
     - 1
     - pause leaves its register and reaches the pin within one lane period
       (the SDC bounds it), so it is high at the pin on the next edge, and
       the word captured on that edge was sent before it
   * - stop distance
     - 4
     - the cluster sends at most four more valid words after that edge
   * - total
     - 8
     -

The stop distance is counted at the block's pins, so the flight of pause to
the cluster and of its words back is the cluster's to cover. The closing word
leaves the packer empty. After it, a beat closes on the fourth data word of a
beat, on an end word, and on a parity error or a new start inside a packet
that has data (the end-and-error beat). A packet cut while it holds only its
descriptor is dropped without a beat, because otherwise every word could
close one.

The worst legal stream keeps the closing word's packet open, ends it with the
next word, and then sends packets of one data word, a descriptor and a data
word each, so eight words close four beats. Packets of 20 bytes or more need
at least three data words, so eight words of them close at most three beats,
for example an end word, then a 33 to 40-byte packet (a descriptor and five
data words in two beats), then one more word. The table gives the worst case
for other word counts.

.. list-table::
   :header-rows: 1

   * - words after the closing word
     - 7
     - 8
     - 9
     - 10
     - 11
   * - packets of 20 bytes or more
     - 3
     - 3
     - 3
     - 3
     - 4
   * - the same with one end-and-error beat
     - 3
     - 3
     - 3
     - 4
     - 4
   * - packets of any size, parity errors included
     - 4
     - 4
     - 5
     - 5
     - 6
   * - packets also cut by a new start
     - 4
     - 5
     - 5
     - 6
     - 6

A parity error inside a packet makes the receiver write a beat with end and
error set and then drop words until the next start of packet, so the damaged
packet still ends and the merge does not wait for an end that was dropped.
That beat replaces the beats that the rest of the packet would have closed,
so it adds nothing at eight words. We set ``PAUSE_LEVEL`` to 4 at every depth.
It covers every legal stream and every run of parity errors, and for packets
of 20 bytes or more it leaves one entry spare. A level of 3 overflows with
one-word packets.

Only a stream that starts a new packet inside an open one and then sends
one-word packets can close a fifth beat in eight words, and it needs the
cluster to use its whole stop distance as well. The lane FIFO then drops the
beat that finds it full. In every such stream that beat is a whole one-beat
packet, so no packets are joined, and one short packet is lost without being
counted.

A lane reaches its pause level when it holds ``LANE_FIFO_DEPTH - 4`` beats,
and it can then fill to the depth but never beyond it. Both ends of the
accepted range work.

* At depth 6 pause rises with two beats held and the FIFO has the four free
  entries that the worst case needs. The merge treats a lane with two beats as
  eligible, so a stopped lane is always served. A beat stays counted on the
  write side for about 6 to 8 ns, through the write pointer's synchronizer,
  the pop and the read pointer's synchronizer and register, which is up to two
  beats at the lane rate. A lane that the merge is serving therefore touches
  its pause level often and is stopped for a moment each time, so at
  depth 6 a served lane runs below its full rate. No beat is lost. How much
  it loses depends on the cluster. The workload run of the testbench sends
  1,500-byte packets on lane 1 alone. A cluster that stops at the first edge
  of pause sends on 75.5% of the lane's edges, 38.4 Gb/s of the 50.9 Gb/s
  that lane 1's 1.248 ns clock allows, with pause high on 24.4% of them. A
  cluster that sends its four words after pause keeps sending through most
  of those moments and sends on 98.4% (50.0 Gb/s). These figures replace an
  earlier estimate of about 95% from a bench of the lane path that was not
  kept.
* At depth 12 pause rises with eight beats held and four entries free. A
  served lane never comes near its level, and a stopped lane holds up to
  twelve beats for the merge.
* From depth 8 up a served lane streams at its full rate, because four beats
  are more than the two that can be in flight through the synchronizers.
  In mid-packet a lone lane then keeps its full rate whatever its cluster
  does after pause, and 1,500-byte packets (189 words each) carry
  12,000 bits every 236.25 ns, 50.8 Gb/s at 1.25 ns. At the start of each
  packet longer than the FIFO the lane is not yet served, because the merge
  takes such a packet only once the lane has reached its pause level (R1).
  Pause rises with the fourth beat and falls only after the merge has seen
  the level through the write pointer's synchronizer (about 2 to 3 ns) and
  the first pop has come back (about 6 to 8 ns). A cluster that stops at
  once loses about 7 of every 189 words this way, and one that sends its
  four words about 3, so a lone lane of 1,500-byte packets runs at about 96%
  and 98% of its rate. The bench does not run depth 8, so these figures are
  derived only.

Sustained rate of long packets
------------------------------

Because the merge holds a lane for a whole packet, a packet longer than the
FIFO streams at its lane's rate once its buffered beats are gone, and the
other lanes are paused meanwhile. This bounds the slice when every lane
carries long packets.

A 1,500-byte packet is a descriptor and 188 data words, 47 beats. When the
merge turns to a lane that holds ``B`` beats, it takes them in ``B`` cycles,
pause falls once the pops have reached the write side, and the remaining
``188 - 4B`` data words arrive at 1.25 ns each. The time per packet is

``T = t_r + 1.25 ns * (188 - 4B)``

where ``t_r`` is the time from the first pop to the first new word at the
pins, about 10 ns through the pointer synchronizers and the pause round trip,
plus the cluster's own restart time. The slice then carries 12,000 bits every
``T``. A stopped lane holds ``LANE_FIFO_DEPTH - 2`` beats when its cluster
uses its whole stop distance (its pause level plus two beats of long-packet
words).

.. list-table::
   :header-rows: 1

   * - depth
     - ``B``
     - rate with ``t_r`` hidden (Gb/s)
     - rate with ``t_r`` = 10 ns (Gb/s)
   * - 6
     - 4
     - 55.8
     - 53.3
   * - 8
     - 6
     - 58.5
     - 55.8
   * - 10
     - 8
     - 61.5
     - 58.5
   * - 12
     - 10
     - 64.9
     - 61.5

So the slice carries about 60 Gb/s at depth 8 and 65 Gb/s at depth 12 at
best, against the 200 Gb/s that is its quarter of the chip. A unit bench of
the lane path, before the FIFO head register and the merge skid were added,
measured 52, 55 and 61 Gb/s at depths 6, 8 and 12 with four lanes of
1,500-byte packets. The workload run of the top-level testbench on the built
design at depth 6 measures 40 Gb/s with clusters that stop at the first edge
of pause (55 Gb/s when it was built at depth 8) and 53 Gb/s with clusters
that send their whole stop distance, which is the case of the table. A
cluster that stops at once leaves fewer than ``LANE_FIFO_DEPTH - 2`` beats in
a stopped lane, and at depth 6 it is also stopped while its lane is served
(see Pause). No depth from 6 to 12
and no merge at packet boundaries removes this, because hiding a lane's rate
needs whole-packet buffering of about 50 beats a lane. The conflict is left
open with the chip team. The throughput targets, which are in bursts, hold at
every accepted depth, and the sustained workload reports the long-packet
rate.

Eviction
--------

The scanner evicts every context older than ``TIMEOUT``, and while free
chunks or contexts run short it evicts the oldest context, one at a time. The
rules are in ``doc/interface.rst`` and the mechanism is in the core pipeline
above.

Oldest-first eviction follows "Evaluation of Real-Time Interconnection
Networks", section 3, where giving the longest-waiting packet the highest
priority keeps the delay nearly constant as the load rises (the largest delay
grew 1.4 times from load 0.3 to 0.4, against 14 times for round robin). Under
pressure the context that has waited longest is the one whose missing
fragments are least likely to come, and taking it first gives every datagram
about the same time to complete however heavy the load. A choice by set or at
random could take a young datagram whose last fragment is in flight, so under
load a datagram might never complete and its completion time would have no
bound.

A new datagram whose set has both ways busy evicts the older way if that way
is older than ``MIN_AGE``, and is discarded otherwise. ``MIN_AGE`` keeps a
burst of new datagrams in one set from evicting each other before any could
complete.

Two hazards shaped the scanner.

* A fragment's update is built at its lookup and written at its commit, which
  for a 1,500-byte fragment is about 235 cycles later. The merge takes one
  packet at a time, so no other fragment can touch the set in between, but an
  eviction can, and the commit would then revive the evicted context. Every
  eviction of the set is therefore held back until that commit, and the
  victim must still be unchanged when it goes.
* The scanner reads only in even cycles that no header uses. Four lanes of
  28-byte fragments (one beat and five lane words each) offer 0.64 fragments
  a cycle, above the 0.5 that the core accepts, so headers can take every even
  cycle and evictions would stop. After a fixed number of refused slots in a
  row, headers wait until the scanner has been served, so headers hold a
  scan read or an eviction back for at most 128 even slots.

The refusal limit must be longer than any burst at the target rate, or the
burst loses a slot to the scanner and misses the fragment rate. Sustained
64-byte fragments from four lanes offer 0.36 fragments a cycle and leave even
cycles free, but a backlog of ``2 * LANE_FIFO_DEPTH`` fragments in the lane
FIFOs drains at 0.5 while the lanes refill at 0.36. Such a burst lasts about
``2 * LANE_FIFO_DEPTH / 0.14`` cycles, which is up to 86 even slots at depth
12. The limit of 128 in the core pipeline covers every accepted depth, and
28-byte fragments at 0.64 a cycle then keep 128 of every 129 slots.

The wait for a context older than ``TIMEOUT`` is bounded from the scanner's
timing. A scan read can go out four cycles after the one before, an
eviction read two cycles after the read that chose it, and each then waits
for at most 128 refused even slots, 256 cycles. After a timeout eviction the set is read
again, and the scan moves on only from a set without an expired way. The
worst case starts just after a read of the context's set found its age at
``TIMEOUT`` or below, so the scan reaches the set again a whole pass later.
Every other context can time out in that pass, and a pressure eviction
follows set 63.

.. list-table::
   :header-rows: 1

   * - term
     - cycles
   * - one pass, 64 set reads of 4 + 256 cycles
     - 16,640
   * - the other 127 contexts, each an eviction read and a second read of
       its set (2 + 256 + 4 + 256)
     - 65,786
   * - one pressure eviction at the end of the pass (2 + 256)
     - 258
   * - the context's own eviction, read 4 + 256 cycles after its set and
       written in the next cycle
     - 261
   * - total, with no eviction held at its write after 128 refusals
     - 82,945

An eviction that is still held at its write after 128 refusals keeps
headers back, is read again in every even cycle and waits for two things.
Each of the 129 evictions above can be held in this way.

* The release queue must hold at most one chain. With headers held only the
  chain walk shortens it, at two cycles for each of at most 512 chunks, and
  the emitter delays the walk by a cycle for each chunk that it reads
  meanwhile, at most 960 (512, and 448 of a datagram that the fragment in
  flight completes). With the phase of the read this is at most 1,988
  cycles.
* A merged fragment of the victim's set must commit, which it does a few
  cycles after its last beat. The lane decides when that beat arrives, so
  the design does not bound this term. A 65,535-byte fragment at the full
  lane rate takes about 10,240 cycles.

The guaranteed wait is therefore 82,945 + 129 x 1,988 = 339,397 cycles, plus
the time to the last beat of the fragment in flight for every eviction held
behind one. The count of 127 holds only if no context opened during the wait
also times out in it. A context opened in cycle s has its first tick in
cycle s + 1 at the earliest and is older than ``TIMEOUT`` from cycle
s + 1 + ``TIMEOUT`` x (``AGE_TICK`` + 1), so the count holds while
``TIMEOUT`` x (``AGE_TICK`` + 1) is more than the wait (2,048,000 cycles at
the reset values). With a
shorter timeout, new contexts of one set can time out before each read of it
again, and the scan then stays on that set for as long as such traffic
lasts. ``doc/interface.rst`` (Eviction) states the condition.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - bound
   * - one beat a cycle through the core
     - ``bench_cycles_per_100_beats``
     - at most 100
   * - one new fragment every two cycles, in bursts of 64-byte fragments
     - ``bench_cycles_per_100_fragments``
     - at most 200
   * - latency without contention
     - ``bench_reassembly_latency_cycles``
     - at most 11

The four lanes together bring at most 0.8 beats a cycle, so the core's rate
is measured on a backlog. The bench holds ``eg_ready`` low behind a 256-byte
packet on lane 0 while every lane fills up to its pause level, then raises it.

* The beat figure is 100 times the cycles from the release to the last beat of
  the backlog, over the beats of the packets that were inside the block at the
  release, which are one-beat packets of 20 to 32 bytes and the long packet.
* The fragment figure comes from the departures of two-fragment datagrams of
  64-byte fragments out of such a backlog, over four backlogs. The first
  datagram of each is left out, so the pipeline's latency drops out.
* The latency figure is ``LATENCY_MAX`` after ten single datagrams of
  different shapes, each sent into an idle block.
* The long-packet rate is taken over the last 3 us of 4 us of 1,500-byte
  packets on every lane with ``eg_ready`` high, and again over 2 us with
  clusters that send their whole stop distance.
* The lone-lane rate is the share of lane 1's edges that carry a word while
  it alone sends 1,500-byte packets, with each of the two cluster
  behaviours. It has no target, and it shows the pause moments at depth 6.

``tb/README.rst`` gives the exact definitions, and ``doc/interface.rst``
defines the latency. The plan's cycle budget for it is under Budgets below.
The targets hold at every accepted depth, because the backlog that a depth
holds is drained at the core's rate, not the lanes'.

Largest datagram
----------------

A datagram may hold at most ``MAX_CHUNKS`` chunks, and a write above 448
stores 448. The limit leaves 64 of the 512 chunks, twice the reset value of
``LOW_WATER``, for other datagrams, so one large datagram cannot hold the pool
below the low-water mark by itself. The largest datagram that can be
reassembled is 448 full chunks, 28,672 bytes. Each fragment starts a new
chunk, so partly filled chunks lower this. In 1,500-byte fragments
(1,480 bytes of payload, 24 chunks each) the limit is 18 fragments, a
datagram of 26,660 bytes. A fragment that needs more chunks than are free is
discarded before the free-list head moves and requests a pressure eviction.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 1.00 ns
     - chip PLL, south edge
     - merge onward, every SRAM, the FIFO read sides, registers
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - 1.25 ns
     - forwarded with each lane, west edge
     - that lane's capture, receiver, packer, FIFO write side and pause
   * - ``scan_clk``
     - 10.0 ns
     - tester, south edge
     - every flop in shift mode only

The lane clocks are asynchronous to ``core_clk`` and to each other. Every
domain's clock passes a clock mux (``clock_mux``) that selects ``scan_clk`` in
shift mode.

The skew and insertion limits apply to ``core_clk`` and to each ``rx_fclkN``
in the functional mode. In shift mode ``scan_clk`` drives every register
through the clock muxes at 100 MHz. It must meet setup and hold and the
sign-off checks, but its skew and insertion are reported for information
only, and the clock check prints them as such.

Each lane clock has a tree of its own. The clock pin sits in the middle of its
lane's 72 data pins, and the mux sits just inside it. The 72 capture flops
stand in a column within a few microns of their pins, in pin order, so every
pin-to-D path is a short wire and an input buffer, and the tree reaches the
column from its middle. The receiver, packer and FIFO storage lie east of the
column on the same tree. The lane's FIFO entries are clocked through one
clock gate each, which loads only the entry being written.

The core tree starts at the mux beside the ``core_clk`` pin in the middle of
the south edge. A root buffer there drives one feed buffer for each of four
trunk buffers, one per quarter of the die, so that every long trunk wire has
one driver and one load. Each trunk buffer drives eight branch buffers, and
each branch buffer drives the clock gates and register taps of its part of
the die. Gates are split to at most 24 registers and taps hold at most 32,
each group within 40 um. The branches are balanced by delay cells ahead of
the early ones. A tree rooted at the die centre was tried (run 12) and was
40 ps later at its leaves, because the pin sits 95 um south of the centre.
The SRAM clock pins hang on the same tree as the flops, each through a
buffer of its own balanced as a branch, not on a separate macro tree, to keep
the skew between the SRAMs and the flops that drive them, and with it the
hold buffers at the SRAM inputs, small. One branch takes useful skew: the
link file's read clock is balanced to 30 ps ahead of the latest branch,
within 10 ps, because its read data reach the chunk SRAMs' addresses on the
worst setup path of run 13, where the read address had 56.6 ps to spare
(flow/cts.tcl). The offset keeps that pin above the earliest registers, so
the core skew figure is not widened by it.

The balance is set on estimated wires, to the latest branch, and the
detailed routes of the long feed nets move whole quarters. On run 16's
extracted wires every core_clk sink lay between 350 and 420 ps at SS, while
the same sinks without their balance cells lay between 206 and 334 ps (one
clock gate of two registers at 366 ps): the balance cells, 86 ps a sink on
average, made the insertion. The balance cells are therefore set again from
the extracted wires of a routed tree (flow/clock_balance.tcl, written by
scripts/clock_balance.sh). Each cell may take another size or Vt, or be
removed, so that every sink moves earlier by the same amount (80 ps from run
16), which keeps the skew between any two registers and so the timing of
every path. The step of each setting is measured alone on the extracted
wires, and the steps of a chain are added. A clock gate of at most four
registers that stays late with no balance cell left loses the tree
builder's buffers below it. Resized and removed cells change pins, so the
changes go in on the global routes, ahead of the detailed route
(flow/route.tcl), which then routes every net; hold is repaired there on
the global routes as after the global route. Made on the routed database
instead (run 17's first try), the 859 nets routed again against held
wiring left 211 spacing violations that the ECO's clean-up could not clear.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - write pointer and end-beat count of each lane FIFO
     - lane, core
     - Gray code, two-flop synchronizer
   * - read pointer and the open flag of each lane FIFO
     - core, lane
     - Gray code, two-flop synchronizer
   * - FIFO words
     - lane, core
     - read only at entries that the synchronized write pointer has passed
   * - ``CTRL.LANE_RESET`` bits
     - core, lane
     - two-flop synchronizer
   * - each lane's release from reset
     - lane, core
     - two-flop synchronizer
   * - ``reg_req``
     - outside, core
     - two-flop synchronizer
   * - ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - outside, core
     - held stable by the requester, taken by the synchronized request

``LANE_FIFO_DEPTH`` must be even. The pointers count modulo twice the depth
in a Gray code cut from the middle of the reflected code of the next power of
two, which changes one bit a step across the wrap only for an even length.
Every path between two unrelated clocks is bounded to one core period, the
shorter of the two, so the bits of a Gray pointer stay within one step of each
other and a FIFO word is settled before the pointer shows it.

Resets
------

Each domain (the core and the four lanes) has its own reset synchronizer,
which asserts its reset at once and releases it on the second edge of the
domain's clock. Functional flops use a synchronous reset, because ASAP7 has no
scan flop with an asynchronous one. In shift mode the synchronizers are held
released.

* ``rst_n`` resets every domain. After release the core clears the context
  table and fills the free list, and the lanes' pause outputs fall when
  ``STATUS.INIT_DONE`` rises.
* ``CTRL.LANE_RESET[N]`` resets lane N alone, its receiver and both sides of
  its FIFO. The core side enters reset on the control bit at once and stays
  in reset until the lane has seen the bit, been through its own reset and
  come out, so both sides start from empty pointers. Pause stays high
  throughout. A packet that the merge was taking from the lane ends with an
  end beat that has the error flag set and carries one zero byte, and the
  packet is counted as an error of that lane. Beats still in the FIFO are
  lost. The other lanes and the core go on.
* A lane whose clock stops once ``rst_n`` has been released, before the
  lane's own domain has left reset, stays in reset in both domains, since its
  release never comes back to the core. The merge skips it and the rest of
  the block runs.

No port accepts a transfer while the logic behind it is in reset. The lane
ignores words and holds pause high, ``reg_ack`` stays low, and ``eg_valid``
is low. A register request that is high when the core's reset ends is served
then. After every reset the receiver drops words until one has start of
packet set, so a packet cut by a reset is never joined to the next one.

The minimum lengths in ``doc/interface.rst`` are 16 cycles of ``core_clk``
and of every lane clock for ``rst_n``, and 16 cycles of the lane's clock for a
lane reset. The table gives what each reset must clear and how many cycles
that takes.

.. list-table::
   :header-rows: 1

   * - what must clear
     - cycles needed
   * - flops with a synchronous reset, every valid and state bit among them
     - one edge of their clock while reset is high
   * - two-flop synchronizers (``sync_bits``), reset by their own domain
     - one edge, or two to flush them from their input if they had no reset
   * - Gray pointer copies and the register after them on the write side
     - one edge, since pointer zero encodes as zero in both domains
   * - pipelines whose valid bits are not reset
     - none are planned (the four-state simulation would show one), and
       16 cycles would flush up to 16 stages
   * - the reset synchronizer's release
     - two edges after ``rst_n`` rises, not part of the low time
   * - lane reset, control bit into the lane
     - up to three lane cycles to pass the synchronizer
   * - lane reset, release back into the core
     - three core cycles, after the control bit has fallen
   * - register port handshake
     - one core edge clears ``reg_ack`` and the request synchronizer

The longest item inside the low time is the lane's capture of its control bit,
three lane cycles, and every other item needs one or two edges. Sixteen
cycles give more than five times the longest need. The rule of 16 cycles of
every clock lets the chip use one length for both resets, and every clock must
run during it so that the lane domains clear when the core does. The bench
applies each reset at exactly that length.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` switches
every domain's clock mux to ``scan_clk`` and holds the reset synchronizers
released, and ``scan_en`` selects the scan inputs and holds every clock gate
open. The flow swaps each functional flop for its scan twin and stitches
16 chains after global placement (``scan_in[15:0]``, ``scan_out[15:0]``).
Chains 0 to 7 hold core flops and chains 8 to 15 hold two chains for each
lane. No chain crosses a clock domain, so no lockup latch is needed. At
depth 8 a lane holds about 2,700 flops, so a lane chain is about 1,350 flops
and takes about 14 us to load at 100 MHz. Clock muxes, clock gates and
synchronizers are instantiated through wrapper modules with synthesis views
of their own.

Floorplan
---------

The die is a rectangle of about 290 by 195 um, aspect 1.5. Its area is set so
that the cells of the first synthesis and the macros fill 52% of the core, and
it is fixed at RTL freeze. The core lies 2.16 um inside the die. The macros
take 19,514 um2, so at 52% of a core of about 286 by 191 um the synthesized
cells have about 8,800 um2. The height also fits the four lane groups of about
48 um each on the west edge and the chunk columns of 168 um.

The fakeram signal pins lie on one vertical edge on M4, so every macro faces
the logic that uses it and the wide buses run east and west on M4 and M6.
From west to east the die holds these regions.

* The lane band (x 0 to 50 um) holds the four lanes, lane 0 at the south.
  Each lane's capture column is against its pins, with the packer and FIFO
  storage to the east. The merge and parse sit at the band's east side.
* The keys and context column (``u_key0``, ``u_context``, ``u_key1`` from the
  south) faces east into the lookup channel, and the hole lists face west into
  it. The lookup and hole-merge logic lies in the channel between them.
* The chunk buffer is a 2 by 2 block with the writer and emitter in the
  channel between its columns. Bytes 0 to 31 of every chunk are in the north
  row and bytes 32 to 63 in the south row, so each 256-bit half crosses the
  channel straight. The chunk columns stand flush with the north core edge.
* The regfiles close the chunk channel at its two ends, in its middle, so
  both chunk pin edges keep their routing. ``u_free`` is at the north end and
  ``u_link`` at the south end.
* The bypass queue and the egress register sit in the strip along the east
  edge.

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - west edge x (um)
     - pin edge
     - orientation
   * - keys and context
     - ``u_key0``, ``u_context``, ``u_key1``
     - 56
     - east, x 89.25
     - MY
   * - hole lists
     - ``u_hole0``, ``u_hole1``
     - 126 to 133
     - west
     - R0
   * - chunk pair 0
     - ``u_chunk0`` north, ``u_chunk1`` south
     - 166
     - east, x 199.25
     - MY
   * - chunk pair 1
     - ``u_chunk2`` north, ``u_chunk3`` south
     - 239
     - west, x 239
     - R0
   * - chunk channel ends
     - ``u_free`` north, ``u_link`` south
     - about 215
     - west
     - R0

The x values are for a 290 um die and scale with its width. The hole lists
may stand back to back with chunk pair 0 (west edge 133), since a strip
between two pinless edges would hold only a few isolated rows, and that strip
then carries a placement blockage. This leaves a lookup channel of 37 to
44 um, a chunk channel of about 40 um and an east strip of about 18 um. Rows
stop 2 um short of every macro.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - west
     - lanes 0 to 3 from the south, each in a group of about 48 um with
       ``rx_dataN[0]`` to ``[35]``, ``rx_fclkN``, ``rx_dataN[36]`` to ``[71]``
       northwards and ``rx_pauseN`` just north of the group
   * - east
     - from the south, ``eg_ready``, ``eg_valid``, ``eg_sop``, ``eg_eop``,
       ``eg_error``, ``eg_reassembled``, then ``eg_empty``, ``eg_sa`` and
       ``eg_data`` in bit order, spread over the edge
   * - south
     - ``core_clk`` at the middle with ``rst_n`` just west of it, the register
       port further west, the test pins east of it
   * - north
     - none

Every bus runs in bit order, lowest bit first from the south or the west.
Signal pins are on M4 on the west and east edges and on M5 on the south edge.
This is the team's pin order, which the abstract keeps.

Signals use M1 to M7. The top takes a third of the M7 tracks over the whole
block for buses between the crypto clusters and packet memory. We reserve
16 tracks in every 48 (1.024 um in every 3.072 um) as M7 blockages from the
south to the north die edge, spread evenly over the width, and the abstract
shows them. M8 and M9 carry only power.

Power grid
----------

The grid has M1 and M2 rails on the rows, M5 and M6 straps at a 5.4 um pitch,
M7 straps in the free part of the M7 reservation pattern, and wide M8 and M9
straps for the bump feeds. Vias from M6 up to M8 stand only in the free
M7 tracks. The M5 straps also run over the macros and feed their M4 supply
pins.

For the drop analysis we assume a chip bump lattice with a site of each rail
every 50 um in both directions, VSS at multiples of 50 um and VDD offset by
25 um in x and y. Each site is a 16 um pad footprint on the rail's M9 strap,
and an M8 and an M9 strap of that rail cross at every site. On a 290 by
195 um die this gives 24 VDD and 15 VSS sites. M9 straps alternate every
25 um, and every 25/3 um over the chunk block, which draws about 2.2 W/mm2
against 1.55 W/mm2 on average. M8 alternates every 25/3 um everywhere, since no
signal uses it.

The static drop limit is 3% of the SS supply on each rail, 18.9 mV at
0.63 V, where sign-off measures it. The macros are taken at 8 mW for each
256x256, 4 mW for each 64x256 and 3 mW for each 128x64, 58 mW in all, as
estimates. The design review (R10) put single feed points 50 um apart at
about 2.7% at 1.6 W/mm2, so the pads' 16 um footprint and the denser straps
over the chunk block are what bring the chunk block under the limit. The 3% is
this block's share. The chip's own drop from the bumps to these pins adds to
it.

Budgets
-------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold also at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. The
SRAM views are typical only, so their own delays take a 10% derate, and every
SRAM figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - core stage (1,000 ps)
     - flop to flop (ps)
     - SRAM read (ps)
     - SRAM write (ps)
   * - setup uncertainty
     - 30
     - 30
     - 30
   * - clock skew, at the limit
     - 80
     - 80
     - 80
   * - OCV on the clock paths that are not common
     - 15
     - 15
     - 15
   * - launch (flop clock to Q about 60 ps, SRAM 218 ps plus 10%)
     - 60
     - 240
     - 60
   * - capture setup (flop about 30 ps, SRAM 50 ps plus 10%)
     - 30
     - 30
     - 55
   * - left for logic and wire, before its own 5% derate
     - 785
     - 605
     - 760

The hole-merge loop (13-bit interval compare against seven holes, seven-way
priority select and pointer mux, with the free-list head) must fit in one
flop-to-flop stage, and so must the 256-bit paths between the chunk macros and
the writer and emitter, which cross a 40 um channel under a thinned M7. The
SRAM read stages are the tightest, and they are where SLVT cells go first.

Each lane's data arrive within 60 ps of the falling edge of its forwarded
clock, so the pins have 565 ps of setup and 565 ps of hold around each rising
edge. The clock path from the pin to a capture flop is longer than the data
path by most of the insertion delay, which adds to setup and comes off hold.

.. list-table::
   :header-rows: 1

   * - lane capture
     - setup (ps)
     - hold (ps)
   * - window at the pins
     - 565
     - 565
   * - uncertainty
     - 30
     - 8
   * - flop setup or hold (library, about)
     - 30
     - 10
   * - OCV on a clock path of at most 350 ps
     - 18
     - 18
   * - clock path less data path, worst flop, at the insertion limit
     - adds at least 210
     - takes at most 330
   * - margin
     - about 690
     - about 200

The insertion limit of 350 ps is thus also what keeps the hold margin, and
the 120 ps spread of pin-to-D less pin-to-CK is what separates the best and
worst flops of a lane. Sign-off also holds the registers on port paths close to
their mean clock arrival (5% of the period or 30 ps on ASAP7), so we aim each
lane's capture column and the egress registers at 30 ps of their mean, well
inside the 80 ps skew limit.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - plan
   * - lane capture skew
     - 80 ps
     - about 60 ps, a spine along the capture column
   * - lane insertion
     - 350 ps
     - about 250 ps from the pin through the mux
   * - lane pin-to-D less pin-to-CK spread
     - 120 ps
     - skew plus at most 20 ps of data path difference
   * - core skew
     - 80 ps
     - balanced branches, SRAMs on the flop tree
   * - core insertion
     - 350 ps
     - about 50 ps from the pin to the trunks and 250 ps of tree
   * - SLVT share
     - 28% of cells
     - LVT flops and clock buffers, SLVT only on paths that need it

Hold is repaired at each stage with a margin over the 8 ps uncertainty:
10 ps after the clock tree, 15 ps on the global routes (the gap measured in
run 11 between the routes' estimate and the extracted wires), and 6 ps at FF
in both modes on the extracted wires in the ECO. The last margin is there
because a top that times the block flat has been seen to read hold inside
an ASAP7 block 4 to 6 ps worse than the block alone.

The latency budget of 11 cycles, from a datagram's last beat out of the merge
to its first egress beat, is divided step by step in the cycle accounting
of the core pipeline above, with the RTL's count beside each step. It has no
reserve, so that accounting is binding. An unfragmented packet is sent cut
through and is not held to it.

The size is estimated from the first synthesized count ``S`` at depth 8. The
flow adds cells after synthesis, so the placed count is larger. Tap, end-cap
and filler cells are not counted.

.. list-table::
   :header-rows: 1

   * - added after synthesis
     - cells
   * - scan (flops swapped one for one, chain buffers)
     - about 300
   * - clock trees (five domains, about 20 sinks a buffer)
     - about 900
   * - port buffers
     - about 700
   * - setup and electrical repair
     - about 6% of ``S``
   * - hold buffers at the SRAM inputs (about 58 ps at FF on about
       1,500 nets, 2 to 5 buffers each), estimate
     - 3,000 to 7,500
   * - other hold repair
     - about 500

The placed count is then about ``1.06 S + 5,400`` to ``1.06 S + 9,900``, and
50,000 placed cells need ``S`` of about 38,000 to 42,000. Each lane FIFO entry
adds about 2,200 cells over the four lanes (1,120 flops and the read mux), so
one step of two entries moves the placed count by about 4,700.

Lane FIFO depth
---------------

``LANE_FIFO_DEPTH`` is 8 in the plan, and 6 to 12 are accepted, even only.
It is set once, after the first synthesis, to the even depth whose estimated
placed count is nearest 50,000, and it is the value in ``rtl/fre.sv``, which
nothing overrides. The throughput targets hold at every accepted depth, and
``PAUSE_LEVEL`` stays 4. Depth 8 or more keeps a served lane at its full rate
in mid-packet, while at depth 6 a lone lane runs at 75.5% to 98.4% of it,
depending on its cluster (R14 in ``doc/design_review.rst``).

.. |synthesized_cells| replace:: 88,774 (run 01); 80,197 (run 02)
.. |placed_estimate| replace:: 99,500 to 104,000; run 01 placed 92,353 before the tree and hold repair
.. |chosen_depth| replace:: 6, the smallest accepted depth

.. list-table::
   :header-rows: 1

   * - first synthesis
     - result
   * - synthesized cells at depth 8
     - |synthesized_cells|
   * - placed cells by the estimate above
     - |placed_estimate|
   * - ``LANE_FIFO_DEPTH`` chosen
     - |chosen_depth|

The first synthesis came out at about 1.8 times the count that the plan
needs for 50,000 placed cells, mostly because the design holds about 20,000
flops and every scan flop of the kit has only an inverted output. No
accepted depth reaches 50,000, so we chose depth 6, the nearest. Timing
work on the RTL then brought the count down. At depth 6 the final RTL
synthesizes to 66,272 cells and places to 69,369 before the tree (placement
p6 of the core timing work, run 05). The limit of the sign-off size check
is 150,000 synthesized cells.

RTL freeze
----------

The RTL is frozen at the commit that declares it in this section and in
``README.md``. The layout is built from the frozen RTL, and a change made
after freeze reaches it by a functional ECO on the routed database
(``flow/eco_func.tcl``), before the timing ECO. Each such change is kept as
a patch in ``flow/eco_func/``, and the ``Makefile`` reverses it to get the
frozen file for synthesis of the layout's netlist (``1_base.v``). Sign-off
compares the final netlist with the RTL as it is and with its synthesized
netlist (``1_synth.v``).

.. list-table::
   :header-rows: 1

   * - change after freeze
     - patch
     - netlist change
   * - a pop made in the cycle that the verdict of the fragment ahead
       arrives is kept as taken ahead of the fragment's own verdict
     - ``writer_spec_rewind.patch``
     - an OR into the D of ``spec_valid_q`` with the new term, and
       ``spec_valid_q & ~verdict_valid`` as the select of ``spec_base_q``
       (8 cells)

The frozen outline follows from 52% utilization of cells and
macros at the frozen netlist (66,272 synthesized cells, 9,982 um2, and
19,514 um2 of macros):

.. list-table::
   :header-rows: 1

   * - frozen figure
     - value
   * - die (width x height)
     - 295.920 x 198.720 um
   * - core
     - 2.16 um inside the die on every side
   * - utilization of cells and macros at the floorplan
     - 52.0%
   * - ``LANE_FIFO_DEPTH``
     - 6

The die is fixed in the ``Makefile`` (``DIE_SIZE``), so a later netlist no
longer resizes it. After freeze, an RTL change needs a reason from a report,
a review finding or a failing test, named in its commit message.

Verification plan
-----------------

The testbench (``tb/``) is written from this plan and ``doc/interface.rst``
by someone other than the RTL's authors, and checks every output against the
reference model (``model/``). Sign-off runs it on the RTL and on the
synthesized and final netlists, and requires 90% of lines and branches
covered over all runs and 26 of 30 mutants caught, plus 14 of 20 in control
logic. The bench has at most twelve runs, under 40 seconds together. Its
cluster model sends exactly the stop distance after pause when asked, and its
egress sink can hold ``eg_ready`` low.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained mixed traffic with stalls and faults, then the three target
       figures on backlogs, a backlog of 92-byte fragments (R11), the
       long-packet rate (R3) and the lone-lane rate (R14), and gives the
       activity for power
   * - ``random``
     - random mixes of packets, fragments, faults, stalls and stop distances
       against the model
   * - ``lanes``
     - a 1,500-byte packet on one lane alone and on all four (R1), 20 and
       40-byte packets against pause with a cluster that sends exactly four
       more words (R2), receiver faults including a parity error inside a
       packet (C4)
   * - ``pipeline``
     - two-fragment datagrams back to back in both orders (R8), fragments of
       two datagrams in one set (R9), back-to-back 64 and 84-byte fragments
       (R7), short last chunks written while a datagram leaves, 92-byte
       fragments from a backlog (R11)
   * - ``evict``
     - timeouts, set eviction after ``MIN_AGE``, low and high water taking the
       oldest first, a timeout in the set of a fragment in flight (R4, C1), a
       datagram that times out during its own fragment (C1)
   * - ``chunks``
     - a 40,000-byte datagram and 523 eight-byte fragments (R5), the largest
       datagram at ``MAX_CHUNKS``, chunk shortage, 28-byte fragments at
       0.64 a cycle while two datagrams hold every chunk (C3)
   * - ``rules``
     - empty fragments (C6), byte counts that differ from the total length
       (C2), two last fragments with different ends and a last fragment
       outside the open hole (C5), overlaps, the eighth hole, odd payloads,
       datagrams over 65,535 bytes, header faults
   * - ``registers``
     - reset values, writable fields, every counter alone and its clear
   * - ``reset_chip``
     - chip resets at the minimum length in mid-traffic from a random start,
       releases swept across the clock phases, an access and a lane word in
       the first cycles after release, a request already high at reset
   * - ``reset_lane``
     - each lane reset alone at the minimum length in mid-traffic, a long
       packet cut by its lane's reset with the cluster still sending (R6), all
       lanes together, lane resets with a chip reset inside them

Some rules live inside the block and cannot be seen at the ports. They are
assertions in the RTL, which fail any run in which they fire.

* The lane FIFO asserts that no beat finds it full (R2).
* Each control SRAM wrapper asserts that no cycle both reads and writes its
  macro (R7).
* The core asserts that the free list never holds more than 512 chunks, and
  the bench checks that ``FREE_CHUNKS`` is back at 512 once the block is
  quiet and that every datagram leaves intact, so a chunk freed twice or both
  free and in a chain shows at the ports (R4, C1, C3).

The bench is built at the RTL's own depth of 6. Depths 8 to 12 rest on the
derivations above.

Beside the bench, short scripts of the project check what sign-off does not
measure.

* A scan shift simulation through every chain of the final netlist.
* A four-state simulation (Icarus) in which no control output is unknown
  after reset.
* The per-lane clock figures (capture skew, insertion and the pin-to-D less
  pin-to-CK spread) and the SLVT share on the final layout.
* The floorplan held to this plan in CI (utilisation, keep-outs, pin edges,
  macro columns and orientations, scan chains, routing layers).

The rows of ``doc/design_review.rst`` name the run or check that covers each
finding. The figures in this plan are derived, not measured. The first
synthesized count, the first placed and routed counts and the drop on the
first routed database go into the run records (``runs/``) when they exist.

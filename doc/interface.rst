Interface of the fragment reassembly engine
===========================================

The block ``fre`` receives decrypted inner IPv4 packets on four lanes,
reassembles fragmented datagrams and sends whole packets and datagrams on
one egress stream. This note gives everything that can be seen at its
ports and registers. Sizes that depend on ``LANE_FIFO_DEPTH`` are given for
the built depth of 6.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - in
     - 1
     - own
     - forwarded lane clock, 800 MHz
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 72
     - ``rx_fclkN`` rising
     - lane word
   * - ``rx_pause0`` .. ``rx_pause3``
     - out
     - 1
     - ``rx_fclkN``
     - stop request to the cluster
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low
   * - ``eg_valid``
     - out
     - 1
     - ``core_clk``
     - egress beat valid
   * - ``eg_ready``
     - in
     - 1
     - ``core_clk``
     - rules engine takes the beat
   * - ``eg_data``
     - out
     - 256
     - ``core_clk``
     - beat data, first byte in bits 255:248
   * - ``eg_sop``, ``eg_eop``
     - out
     - 1
     - ``core_clk``
     - first and last beat of a packet
   * - ``eg_empty``
     - out
     - 5
     - ``core_clk``
     - empty bytes in the last beat, 0 on other beats
   * - ``eg_error``
     - out
     - 1
     - ``core_clk``
     - packet is damaged, valid on the last beat only
   * - ``eg_sa``
     - out
     - 16
     - ``core_clk``
     - SA index of the packet, on every beat
   * - ``eg_reassembled``
     - out
     - 1
     - ``core_clk``
     - beat belongs to a reassembled datagram
   * - ``reg_req``, ``reg_wr``
     - in
     - 1
     - async
     - register request and its direction (1 is a write)
   * - ``reg_addr``
     - in
     - 6
     - async
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - async
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_clk``
     - in
     - 1
     - own
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - scan chains 0 to 15

Pin order
---------

The pins are placed on the west, east and south edges of the die, and the
north edge has none. The lanes enter on the west edge, lane 0 at the south,
with each lane's pins centred on its forwarded clock so that the wires to
its capture flops stay short and matched. The egress stream leaves on the
east edge towards the rules engine. ``core_clk`` is placed in the middle of
the south edge, with ``rst_n`` and the register port to its west and the
test pins to its east.

The tables give the pins of each edge in their order along it, from south
to north on the west and east edges and from west to east on the south
edge. A row places its pins one pitch apart from the position of its first
pin. A range such as ``rx_data0[0:35]`` places its bits in the order
written, and a row marked bit by bit alternates its ranges
(``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on). Positions are
in um from the die's south-west corner to the south side of a west or east
pin and to the west side of a south pin. Every pin is 0.024 um wide and
reaches 0.2 um into the die.

The positions follow from the die of 295.92 x 198.72 um and its core,
inset by 2.16 um on every side.

* Lane N's clock is placed at (N + 0.5) / 4 of the core height above the
  core's south edge, on the 0.048 um grid, with 36 data bits at 0.624 um on
  either side. The pause pin leaves one slot free above bit 71.
* The egress pitch of 0.672 um is the widest multiple of 0.048 um at which
  the 283 egress pins fit in the core height less 2 um, and the group is
  centred on the core.
* ``core_clk`` is placed on the 0.048 um grid nearest the middle of the
  edge. ``rst_n`` lies 4 pitches of 1.44 um west of it, and the register
  port ends and the test pins begin 8 pitches from it.

.. list-table:: West edge
   :header-rows: 1

   * - pins
     - layer
     - pitch (um)
     - first pin (um)
   * - ``rx_data0[0:35]``, ``rx_fclk0``, ``rx_data0[36:71]``
     - M4
     - 0.624
     - 3.984
   * - ``rx_pause0``
     - M4
     - 0.624
     - 50.160
   * - ``rx_data1[0:35]``, ``rx_fclk1``, ``rx_data1[36:71]``
     - M4
     - 0.624
     - 52.608
   * - ``rx_pause1``
     - M4
     - 0.624
     - 98.784
   * - ``rx_data2[0:35]``, ``rx_fclk2``, ``rx_data2[36:71]``
     - M4
     - 0.624
     - 101.184
   * - ``rx_pause2``
     - M4
     - 0.624
     - 147.360
   * - ``rx_data3[0:35]``, ``rx_fclk3``, ``rx_data3[36:71]``
     - M4
     - 0.624
     - 149.808
   * - ``rx_pause3``
     - M4
     - 0.624
     - 195.984

.. list-table:: East edge
   :header-rows: 1

   * - pins
     - layer
     - pitch (um)
     - first pin (um)
   * - ``eg_ready``, ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_error``,
       ``eg_reassembled``
     - M4
     - 0.672
     - 4.608
   * - ``eg_empty[0:4]``
     - M4
     - 0.672
     - 8.640
   * - ``eg_sa[0:15]``
     - M4
     - 0.672
     - 12.000
   * - ``eg_data[0:255]``
     - M4
     - 0.672
     - 22.752

.. list-table:: South edge
   :header-rows: 1

   * - pins
     - layer
     - pitch (um)
     - first pin (um)
   * - ``reg_req``, ``reg_wr``, ``reg_addr[0:5]``, ``reg_wdata[0:31]``,
       ``reg_ack``, ``reg_rdata[0:31]``
     - M5
     - 1.44
     - 32.784
   * - ``rst_n``
     - M5
     - 1.44
     - 142.224
   * - ``core_clk``
     - M5
     - 1.44
     - 147.984
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - M5
     - 1.44
     - 159.504
   * - ``scan_in[0:15]`` and ``scan_out[0:15]``, bit by bit
     - M5
     - 1.44
     - 163.824

Lane word
---------

A lane carries one 72-bit word on every rising edge of its forwarded clock.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - data, first byte in 63:56
   * - 64
     - valid; a word with valid low is idle and ignored
   * - 65
     - start of packet
   * - 66
     - end of packet
   * - 69:67
     - bytes in the last word minus one, read on the end word only
   * - 70
     - cluster error flag
   * - 71
     - odd parity over bits 70:0

The bit counts of bits 71:0 of every valid word must be odd. Parity is
checked on valid words only.

A packet is a descriptor word with start set, then one or more data words,
the last with end set. Bits 63:48 of the descriptor hold the SA index and
its other data bits are ignored. The data words hold the IPv4 packet from
its first header byte. The descriptor's end bit is ignored, so a packet
always has at least one data word.

The receiver drops a packet's words and reports the fault in these cases.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - parity error in a packet
     - the packet ends at once with its error flag set, and words are dropped
       until the next start of packet with good parity. A word with a parity
       error is dropped whole, its start bit included.
   * - parity error outside a packet
     - the word is dropped
   * - start of packet inside a packet
     - the open packet ends with its error flag set, and the new packet starts
   * - data word outside a packet
     - dropped
   * - error flag on any word of a packet
     - the packet is marked damaged

A packet ended by the receiver after one or more of its data words is
still delivered to the core with its error flag. Its last beat carries
the whole words received before the fault, or a single zero byte
(``eg_empty`` of 31) when there are none. A packet that holds only its
descriptor when it is cut is dropped without a beat and is not counted.
A lane's error counter counts every packet that reaches the core with
its error flag set.

Pause
-----

``rx_pauseN`` is driven from a register on ``rx_fclkN``. It is high while
the lane FIFO has ``PAUSE_LEVEL`` or fewer free entries, while the lane is
in reset in either of its clock domains, and until the initialisation
after a chip reset has finished. The cluster may send at most four more
valid words after the first rising edge of ``rx_fclkN`` at which
``rx_pauseN`` is high at the pin. More words are outside the interface and can be lost. The
derivation of ``PAUSE_LEVEL`` is in the plan.

Egress stream
-------------

A beat is transferred on each rising edge of ``core_clk`` at which
``eg_valid`` and ``eg_ready`` are both high. Once ``eg_valid`` is high it
stays high, with every other egress output unchanged, until the beat is
transferred. The beats of one packet leave together, from ``eg_sop`` to
``eg_eop``, with no beat of another packet between them. A packet of one
beat has both flags set.

Two kinds of packet leave the block.

* An unfragmented packet (more-fragments clear and offset zero) is sent
  unchanged with ``eg_reassembled`` low. It is sent cut through, so a
  fault found at its end is reported by ``eg_error`` on its last beat.
  ``eg_error`` is set when the packet has the cluster error flag, a
  parity or framing fault, a header that fails the checks below, or a
  byte count that differs from its total length. A packet that fails the
  header checks is always sent this way, whatever its fragment fields say.
* A reassembled datagram is sent with ``eg_reassembled`` high and
  ``eg_error`` low. It holds the header of the fragment at offset zero,
  with the total length set to the datagram's length, the more-fragments
  bit and the offset cleared, and the header checksum updated for those
  two fields (RFC 1624). Every other header byte, options and the
  don't-fragment bit included, is that fragment's. The payload follows in
  offset order.

Bytes past the end of the last beat are zero for a reassembled datagram,
and for an unfragmented packet they are as received in its last lane word
and zero after it.

Unfragmented packets from one lane leave in the order in which they
arrived. Reassembled datagrams leave in the order in which they became
complete. The order between the two kinds, and between lanes, is free.

Header checks
-------------

A packet passes the header checks when its version is 4, its header
length is 5 or more words, its total length is at least the header
length, and the packet holds at least its header. The header checksum is
not checked on input.

Fragments
---------

A packet that passes the header checks and has more-fragments set or a
non-zero offset is a fragment. Its datagram is identified by the key of
SA index, source address, destination address, identification and
protocol. A fragment's payload covers the 8-byte units from its offset to
``offset + ceil(payload / 8) - 1``.

A fragment is discarded, with its datagram left as it was, when

* it has the cluster error flag, a parity or framing fault, or a byte
  count that differs from its total length,
* its payload is empty,
* fewer chunks are free than it needs (a chunk holds 64 bytes, and the
  fragment at offset zero keeps its header),
* its datagram is new and both ways of its set are busy with contexts
  younger than ``MIN_AGE``.

The whole datagram is dropped, with its context released and every chunk
freed, when a fragment

* overlaps data already received or lies across more than one hole,
* would leave more than seven holes,
* is not the last fragment and has a payload that is not a multiple of
  8 bytes,
* is a last fragment (more-fragments clear) that does not lie in the
  hole that is open at its top end, or follows another last fragment with
  a different end,
* would make the datagram longer than 65,535 bytes, counting the header of
  the fragment at offset zero, or 20 bytes while that fragment has not
  arrived,
* would make the datagram hold more chunks than ``MAX_CHUNKS``.

When a fragment meets several of these cases, the first in this order
decides: a fault found at its last beat, an empty payload, a busy set, a
rule that drops the datagram, too few free chunks. A fragment that breaks
a rule and would have opened a new datagram is discarded and counted as a
dropped datagram. A fragment that arrives for a dropped datagram starts a
new context. The
largest datagram that can be reassembled holds ``MAX_CHUNKS`` chunks, at
most 448, so it is 28,672 bytes when every fragment's stored bytes are a
multiple of 64.

The set of a key is
``id[5:0] ^ id[11:6] ^ {2'b00, id[15:12]} ^ sa[5:0] ^ src[5:0] ^ dst[5:0] ^ protocol[5:0]``.
A new datagram takes way 0 if it is free, else way 1. When both are busy,
the older way (way 0 when both are equally old) is evicted if its age
exceeds ``MIN_AGE``, and the fragment is discarded otherwise.

Eviction
--------

Ages count ticks of ``AGE_TICK + 1`` core cycles, from a context's first
fragment, modulo 65,536 ticks. A context older than ``TIMEOUT`` ticks is evicted. When free
chunks fall below ``LOW_WATER``, or active contexts rise above
``HIGH_WATER``, the oldest context is evicted, one at a time, until
neither holds. A fragment discarded for lack of chunks also requests such
an eviction. An evicted datagram's chunks return to the free list, and
nothing of it leaves the block.

Evictions are served within the time that Concurrent requests gives for a
context older than ``TIMEOUT``, whatever the fragment traffic, while
``TIMEOUT`` x (``AGE_TICK`` + 1) core cycles is more than that time, or while
``TIMEOUT`` is 0. That time is 339,397 cycles, plus the time to the last beat
of a fragment in flight for each eviction held behind one. At the reset
values ``TIMEOUT`` x (``AGE_TICK`` + 1) is 2,048,000 cycles. With a shorter
timeout, a set whose new contexts keep timing out can hold the scan on that
set, and evictions in the other sets and pressure evictions then have no
bound.

Registers
---------

The register port is a four-phase handshake. The requester sets
``reg_addr``, ``reg_wr`` and ``reg_wdata``, keeps them stable from at
least 2 ns before it raises ``reg_req`` until ``reg_ack`` has fallen, and
raises ``reg_req``. The block performs the access, drives ``reg_rdata``
and raises ``reg_ack``. The requester then lowers ``reg_req``, and the
block lowers ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is
high and is zero otherwise, and during the acknowledge of a write. While the core is in reset ``reg_ack`` stays
low, and a request that is high when reset ends is served then.

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes, and bits outside a field read as zero.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - 3:0 ``LANE_RESET``, one bit a lane
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - 0 ``INIT_DONE``
   * - 0x02
     - ``AGE_TICK``
     - RW
     - 1023
     - 15:0 core cycles per tick minus one
   * - 0x03
     - ``TIMEOUT``
     - RW
     - 2000
     - 15:0 ticks, 0 turns timeout eviction off. A context is evicted for
       age when the scan reads it with an age above ``TIMEOUT``. Ages wrap at
       65,536 ticks, so a context whose age passes ``TIMEOUT`` and wraps
       before the scan reads it is not evicted for age.
   * - 0x04
     - ``MIN_AGE``
     - RW
     - 16
     - 15:0 ticks
   * - 0x05
     - ``LOW_WATER``
     - RW
     - 32
     - 9:0 free chunks
   * - 0x06
     - ``HIGH_WATER``
     - RW
     - 120
     - 7:0 active contexts
   * - 0x07
     - ``MAX_CHUNKS``
     - RW
     - 448
     - 8:0 chunks; a field value above 448 stores 448
   * - 0x08
     - ``FREE_CHUNKS``
     - RO
     - 512
     - 9:0 chunks free and not reserved by a fragment in progress
   * - 0x09
     - ``ACTIVE_CONTEXTS``
     - RO
     - 0
     - 7:0 valid contexts
   * - 0x0A
     - ``LATENCY_LAST``
     - RO
     - 0
     - 15:0 latency of the last reassembled datagram, in core cycles
       modulo 65,536
   * - 0x0B
     - ``LATENCY_MAX``
     - RW
     - 0
     - 15:0 largest latency modulo 65,536 since the last write; a write
       clears it
   * - 0x10 .. 0x13
     - ``LANE_PACKETS0`` .. ``3``
     - RC
     - 0
     - packets taken from the lane
   * - 0x14 .. 0x17
     - ``LANE_ERRORS0`` .. ``3``
     - RC
     - 0
     - packets from the lane with the error flag
   * - 0x18
     - ``BYPASS_PACKETS``
     - RC
     - 0
     - unfragmented packets sent
   * - 0x19
     - ``FRAGMENTS_ACCEPTED``
     - RC
     - 0
     - fragments committed to a datagram
   * - 0x1A
     - ``DATAGRAMS_DONE``
     - RC
     - 0
     - reassembled datagrams sent
   * - 0x1B
     - ``DATAGRAMS_DROPPED``
     - RC
     - 0
     - datagrams dropped by the rules above
   * - 0x1C
     - ``FRAGMENTS_BAD``
     - RC
     - 0
     - fragments discarded for a fault or an empty payload
   * - 0x1D
     - ``FRAGMENTS_NO_CHUNKS``
     - RC
     - 0
     - fragments discarded for lack of chunks
   * - 0x1E
     - ``FRAGMENTS_SET_FULL``
     - RC
     - 0
     - fragments discarded because their set was busy
   * - 0x1F
     - ``EVICTIONS_TIMEOUT``
     - RC
     - 0
     - contexts evicted for age
   * - 0x20
     - ``EVICTIONS_PRESSURE``
     - RC
     - 0
     - contexts evicted for low water, high water or a chunk shortage
   * - 0x21
     - ``EVICTIONS_SET``
     - RC
     - 0
     - contexts evicted to make room in their set

Counters are 32 bits wide and wrap. RC means read-only, with a write of
any value clearing the counter. Concurrent requests, below, gives what
happens when a write meets an event. Packets lost inside a lane FIFO at a
lane reset are not counted in ``LANE_PACKETS``. The lane counters count a
packet when the merge takes its last beat from the lane FIFO, at most two
beats before the core takes that beat.

The latency is the number of core cycles from the transfer of the last
beat of the fragment that completes a datagram out of the lane merge to
the transfer of the datagram's first egress beat. It is recorded for every
reassembled datagram. Latencies are counted modulo 65,536 cycles, so a
longer latency reads low in both registers.

Resets
------

``rst_n`` resets the whole block. It is asserted asynchronously and
released through a synchronizer in each clock domain. It must stay low for
at least 16 cycles of ``core_clk`` and of every lane clock, and every
clock must run during that time. After release the core clears its
context table and fills the free list, which takes about 200 core cycles.
``STATUS.INIT_DONE`` then rises and the lanes' pause outputs fall.

``CTRL.LANE_RESET[N]`` resets lane N alone: its receiver and both sides of
its FIFO. The bit must stay set for at least 16 cycles of that lane's
clock. While it is set, pause stays high and the lane's words are
ignored. A packet that the merge was taking from the lane ends with its
error flag, and the other lanes and the core go on. Such a packet ends
with a one-byte beat of zero (``eg_empty`` of 31) carrying the packet's
SA and the error flag. The lane's core side leaves reset only after the
lane's own domain has been through its reset, so a lane whose clock is
stopped stays in reset after the bit is cleared. Another ``LANE_RESET`` of
at least 16 of the lane's cycles, made while its clock runs, or a chip
reset brings it back. After any reset the receiver waits for a word with
start of packet set.

While ``scan_mode`` is high every domain runs on ``scan_clk`` and its reset
synchronizer is held released.

Concurrent requests
-------------------

The tables give the outcome wherever two requests can meet on one address or
resource, or say that the order is free. Where the meeting is inside the
block, the outcome is what the ports can see of it. The last column names
the testbench run that sets up the meeting. "Not tested" means that no run
sets it up on purpose, although random traffic may reach it.

.. list-table:: Register port
   :header-rows: 1

   * - requests that meet
     - outcome
     - testbench
   * - a clearing write to a counter and an event of that counter in the
       same cycle
     - the counter is cleared and the event is lost
     - not tested in one cycle; ``test=registers`` clears each counter
       alone
   * - a read of a counter and an event of that counter in the same cycle
     - the read returns the count before the event, and the event is
       counted. No read clears a counter.
     - not tested in one cycle
   * - two events of one counter in one cycle
     - cannot occur. The merge ends at most one lane packet a cycle, the
       egress ends at most one packet a cycle, fragment verdicts are counted
       in odd cycles, a fragment without payload in an even cycle, and
       evictions one at a time.
     - every run compares each counter with the model
   * - a write to ``LATENCY_MAX`` and a latency in the same cycle
     - ``LATENCY_MAX`` is cleared without that latency, and
       ``LATENCY_LAST`` takes it
     - not tested in one cycle
   * - a write to ``AGE_TICK`` while contexts are open
     - the new length applies from the next cycle. If the current tick has
       already run past it, the tick ends in the next cycle. Ages already
       counted are kept.
     - ``test=evict`` and others shorten the tick to clear contexts, in a
       quiet block
   * - a write to ``TIMEOUT`` while contexts are open
     - every context judged by the scan after the write is held to the new
       value. An eviction that the scan has already chosen goes ahead, also
       after a write of 0.
     - ``test=evict``, ``TIMEOUT`` written while a long fragment is in
       flight
   * - a write to ``MIN_AGE``, ``LOW_WATER`` or ``HIGH_WATER`` while
       fragments arrive
     - ``MIN_AGE`` applies to every fragment that reaches the hole merge
       after the write, the water marks at the end of the next scan pass
     - ``test=evict``, the water marks written with contexts open and no
       traffic, then the oldest context evicted
   * - a write to ``MAX_CHUNKS`` while a datagram is open
     - the write drops nothing. A later fragment that would take its
       datagram over the new limit drops the datagram. For a fragment whose
       header has already been read either limit may apply.
     - not tested; ``test=chunks`` writes the limit before the datagram
   * - a read of ``FREE_CHUNKS`` or ``ACTIVE_CONTEXTS`` in traffic
     - the value in the cycle of the access, with the chunks of fragments
       in progress already taken
     - ``test=random``, ``FREE_CHUNKS`` checked against a range only
   * - a chip reset during an access
     - ``reg_ack`` stays low while the core is in reset. A write may or may
       not have been made, and the reset clears it anyway. A request that
       is still high when the reset ends is served again.
     - ``test=reset_chip``, resets swept across the handshake

.. list-table:: Lanes and resets
   :header-rows: 1

   * - requests that meet
     - outcome
     - testbench
   * - packet ends on several lanes at once
     - the merge takes one whole packet at a time. The order between lanes
       is free. The merge takes them round robin, starting after the lane
       that it served last (lane 0 first after a reset), so a lane waits
       for at most three packets.
     - ``test=workload`` backlogs and ``test=lanes``. The order between
       lanes is not checked, and each lane's own order is.
   * - a lane reset and a packet that the merge is taking from that lane
     - the packet ends with the error beat of Resets and is counted in that
       lane's ``LANE_PACKETS`` and ``LANE_ERRORS``. A fragment cut this way
       is discarded and counted in ``FRAGMENTS_BAD``, and its datagram stays
       as it was. A cut that leaves less than the header fails the header
       checks, and the packet leaves unfragmented with ``eg_error``.
     - ``test=reset_lane``, a long packet and a fragment cut by their
       lane's reset
   * - a lane reset while the merge serves another lane
     - the beats in the reset lane's FIFO are lost, are not counted and
       leave nothing. The packet in progress on the other lane goes on.
     - ``test=reset_lane``, each lane alone in mid-traffic
   * - a write to ``CTRL`` that sets a bit that is already set
     - that lane stays in reset, and no new reset starts. Each bit acts on
       its own lane only.
     - not tested; ``test=reset_lane`` sets all lanes together
   * - a chip reset while lane resets are set
     - the chip reset clears ``CTRL``, so every lane leaves reset with the
       core once ``rst_n`` has been released
     - ``test=reset_chip`` and ``test=reset_lane``
   * - a chip reset while a beat waits for ``eg_ready``
     - the beat is withdrawn and ``eg_valid`` falls, the one exception to
       the egress rule
     - ``test=reset_chip``, completed datagrams behind a stalled egress

.. list-table:: Context table, eviction and egress
   :header-rows: 1

   * - requests that meet
     - outcome
     - testbench
   * - two fragments of one datagram back to back, the second read before
       the first is written
     - the second sees the first's update, and both are taken
     - ``test=pipeline``, two-fragment datagrams in both orders
   * - fragments of two datagrams of one set back to back
     - each update keeps the other's, and nothing is lost
     - ``test=pipeline``, two datagrams of one set
   * - a new datagram in a set whose two ways are busy
     - the rule of Fragments. On equal ages way 0 is evicted.
     - ``test=evict``, a full set and the oldest context in way 1; equal
       ages not tested
   * - an eviction of a context in the set of a fragment in flight, its
       own datagram included
     - the eviction waits for the fragment's commit and then goes ahead
       only if the victim is still valid with the same age. When the victim
       is the fragment's own datagram, a fragment that completes it sends
       it and nothing is evicted, and one accepted without completing it is
       counted before the datagram is evicted. A fragment of an evicted
       datagram whose header arrives after the eviction starts a new
       context.
     - ``test=evict``, a timeout in the set of a fragment in flight and in
       its own datagram; the completing case not tested
   * - a fragment for a context that is older than ``TIMEOUT`` and not yet
       evicted
     - the context is still valid, and the fragment joins it and can
       complete it. The scan evicts the context at most 339,397 cycles
       after its age has passed ``TIMEOUT``, or 82,945 cycles when no
       eviction is still held at its write after 128 refused slots. Each of
       the evictions in that time that waits for a fragment in flight in its
       set adds the time until that fragment's last beat arrives, which the
       lane decides. This holds under the condition on ``TIMEOUT`` of
       Eviction, and unless the age wraps first (``TIMEOUT`` register). The
       plan derives the figures (Eviction).
     - not tested; the directed tests keep a tick and a scan pass from the
       deadline
   * - the timeout scan and fragment headers on the context table
     - headers go first. After 128 refused scan slots in a row headers wait
       for the scan, so headers hold a scan read back for at most 128 even
       slots. Eviction gives the bound on evictions.
     - ``test=chunks``, 28-byte fragments at 0.64 a cycle while two
       datagrams hold every chunk
   * - two contexts that are equally old under pressure
     - ages count in whole ticks, and which of them is evicted is free
     - not tested
   * - a pressure victim that completes, is dropped or is replaced before
       its eviction
     - that eviction is given up, and the next pass chooses again
     - not tested
   * - the writer and the emitter on one chunk pair, or on the link file,
       in one cycle
     - not visible at the ports. Every datagram leaves intact, and the rates
       of ``doc/plan.rst`` (Throughput and latency) hold.
     - ``test=pipeline``, short last chunks written while a datagram
       leaves, and the figures of ``test=workload``
   * - a chunk returned and chunks taken in one cycle
     - not visible at the ports except in ``FREE_CHUNKS``, which counts a
       return two cycles after it and takes a fragment's chunks two cycles
       after its header is read. A returned chunk is taken again after every
       chunk ahead of it in the free list.
     - every run checks ``FREE_CHUNKS`` at 512 once the block is quiet
   * - a context opened and another closed in one cycle
     - ``ACTIVE_CONTEXTS`` is unchanged
     - every run checks ``ACTIVE_CONTEXTS`` against the model once the
       block is quiet
   * - an unfragmented packet and a reassembled datagram ready at a packet
       boundary
     - the kind that was not sent last goes first (a reassembled datagram
       after a reset), so each waits for at most one packet of the other
       kind. The order between the two kinds is free.
     - ``test=pipeline``, datagrams among long packets at 15% egress rate

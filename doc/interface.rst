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
       until the next start of packet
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

Bytes past the end of the last beat are zero for a reassembled datagram
and as received for an unfragmented packet.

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
nothing of it leaves the block. Evictions are served within a bounded
time whatever the fragment traffic.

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
     - 15:0 ticks, 0 turns timeout eviction off; values above 32767 are
       stored but make ages wrap before they time out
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
     - 0
     - 9:0 chunks free and not reserved by a fragment in progress, 512
       after initialisation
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
   * - 0x0B
     - ``LATENCY_MAX``
     - RW
     - 0
     - 15:0 largest latency since the last write; a write clears it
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
any value clearing the counter. An event in the same cycle as the clearing
write is lost, and so is a latency in the same cycle as a write to
``LATENCY_MAX``. Packets lost inside a lane FIFO at a lane reset are not
counted in ``LANE_PACKETS``. The lane counters count a packet when the
merge takes its last beat from the lane FIFO, at most two beats before the
core takes that beat.

The latency is the number of core cycles from the transfer of the last
beat of the fragment that completes a datagram out of the lane merge to
the transfer of the datagram's first egress beat. It is recorded for every
reassembled datagram.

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
stopped stays in reset after the bit is cleared. After any reset the
receiver waits for a word with start of packet set.

While ``scan_mode`` is high every domain runs on ``scan_clk`` and its reset
synchronizer is held released.

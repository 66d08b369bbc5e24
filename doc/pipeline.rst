Core pipeline
-------------

The core takes one beat a cycle from the merge and sends one beat a cycle to
the egress. Every beat is held first in the parse register. An unfragmented
packet goes from there into the bypass queue and leaves cut through. A
fragment's start beat leaves the parse register together with the read of its
set, and its beats go on to the writer, which stores them in chunks while the
lookup and the hole merge decide what becomes of the fragment. The decision is
committed once the last beat has been checked, and a datagram left with no
holes is queued for the emitter.

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - function
   * - ``parse``
     - ``rtl/parse.sv``
     - parse register, header checks and the writer's header strip decoded
       on entry, kind of packet, bytes still to come against the total
       length, empty fragments dropped
   * - ``lookup``
     - ``rtl/lookup.sv``
     - port control of the key, context and hole macros, set read, commit
       bypass, key compare of both ways, hole compares, ages
   * - ``hole_merge``
     - ``rtl/hole_merge.sv``
     - hole select and split, verdict, reservation of free chunks, the commit
       of every context, hole and key write, the tail link read and the
       commit's link writes
   * - ``free_list``
     - ``rtl/free_list.sv``
     - free chunk queue in ``u_free``, its initial fill, the writer's pop
       buffer and the returns of freed chunks
   * - ``writer``
     - ``rtl/writer.sv``
     - header strip, staging of 64-byte chunks, chunk writes and the links
       inside a fragment
   * - ``emitter``
     - ``rtl/emitter.sv``
     - completion queue, chain walk, 4-byte realign, header rewrite, return
       of the chunks it has read
   * - ``egress``
     - ``rtl/egress.sv``
     - bypass queue, round robin at packet boundaries, output register and
       skid entry, latency probe
   * - ``scanner``
     - ``rtl/scanner.sv``
     - timeout scan, oldest-first victim, eviction, release queue and the
       walk that frees released chains

The macro wrappers are ``rtl/sram_chunk.sv``, ``rtl/sram_key.sv``,
``rtl/sram_context.sv``, ``rtl/sram_hole.sv``, ``rtl/sram_link.sv`` and
``rtl/sram_free.sv``, and the word formats are declared once in
``rtl/fre_pkg.sv``. Wide registers that load on an enable are clocked through
``clock_gate``, because ASAP7 has no flop with an enable and each such bit
would otherwise cost a mux.

A register that steers a wide select is kept in several copies, each loaded
from the same next value and each driving one group of bits. This applies to
the phase register (one copy a unit), the writer's strip select and staging
flags, the emitter's pair, held-half and offset selects and the egress
arbitration state. The copies' blocks carry the ``keep`` attribute, because
synthesis would otherwise merge them.

Fragment stages
~~~~~~~~~~~~~~~

A fragment's set is read in an even cycle ``r``. The stages that follow are
fixed, so the commit bypass and the phase rule only have to cover the cases
listed here.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - before ``r``
     - parse
     - version, header length, total length, fragment fields, set index,
       payload and stored bytes are decoded as the beat enters the parse
       register
   * - ``r``
     - read
     - key, context and hole macros read at the set, the start beat leaves
       for the writer, the fragment's last 8-byte unit and the set match of
       the commit bypass registered
   * - ``r+1``
     - lookup
     - read data corrected by the commit of this cycle, key compare, every
       hole slot compared with the fragment's extent, ages
   * - ``r+2``
     - merge
     - hole select and split from the registered compares, datagram rules,
       verdict, reservation of free chunks, read of the link after the
       hole's tail
   * - ``r+3`` or later, odd
     - commit
     - context, hole and key writes, first link write, release and completion
       entries
   * - one after the commit
     - second link write
     - the fragment's last chunk, when it was placed after a tail chunk

The commit waits for the fragment's last beat to have been checked and for
the writer to have taken the numbers of all its chunks. A header is issued
only when the merged fragment ahead of it is sure to commit in the next cycle,
so a merge never finds the merge register still in use, and a fragment's read
at ``r`` misses at most one write, the commit at ``r+1``.

Cycle accounting
~~~~~~~~~~~~~~~~

The budget runs from the merge transfer of a datagram's last beat (cycle 0)
to the egress transfer of its first beat, without contention. The worst case
is a one-beat fragment that completes the datagram, arrives in an odd cycle
and is the datagram's head, with fewer than 32 bytes in the head chunk.

.. list-table::
   :header-rows: 1

   * - budget step
     - budget
     - RTL
     - what happens in the RTL
   * - parse
     - 1
     - 1
     - cycle 1, the beat in the parse register, read issued if the cycle is
       even
   * - SRAM phase wait
     - 1
     - 0 or 1
     - cycle 2, read issued
   * - lookup and merge
     - 2
     - 2
     - cycles 3 and 4
   * - commit
     - 1
     - 1
     - cycle 5, completion entry written at its end
   * - completion queue
     - 1
     - 0
     - the emitter reads the head chunk straight from the queue head
   * - chunk read and SRAM
     - 2
     - 2
     - cycle 6 chunk and link read, cycle 7 macro output into the first
       realign register
   * - realign
     - 2
     - 1 or 2
     - cycle 8 into the output register, or cycle 9 when the first beat also
       needs a word of the second chunk
   * - egress register
     - 1
     - 1
     - cycle 9 or 10, transfer from the output register
   * - total
     - 11
     - 8 to 10
     -

The unit bench measures 10 cycles for that case and 9 when the header arrives
in an even cycle. A multi-beat completing fragment is faster, because its
lookup and merge are done when its last beat arrives, and its commit follows
in cycle 2 or 3. The writer stores the completing fragment's chunk from its
staging register by cycle 3, well ahead of the emitter's read in cycle 6.

Memory words
~~~~~~~~~~~~

A chunk ``c`` is row ``c[7:0]`` of pair ``c[8]``. Bytes 0 to 31 are in the
pair's first macro (``u_chunk0`` or ``u_chunk2``) and bytes 32 to 63 in its
second (``u_chunk1`` or ``u_chunk3``), byte 0 in bits 255:248. The
offset-zero fragment stores its header and payload, every other fragment its
payload only, and every chunk of a fragment but its last is full.

Each key macro holds one way, one word a set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 103:88
     - SA index
   * - 87:56
     - source address
   * - 55:24
     - destination address
   * - 23:8
     - identification
   * - 7:0
     - protocol
   * - 255:104
     - zero

The context macro holds both ways of a set in one word, way 0 in bits 127:0
and way 1 in bits 255:128.

.. list-table::
   :header-rows: 1

   * - bits of a record
     - field
   * - 0
     - valid
   * - 16:1
     - age stamp, the tick count when the context was opened
   * - 25:17
     - head chunk
   * - 35:26
     - chunks held
   * - 51:36
     - payload end in bytes, known once the last fragment is in
   * - 52
     - offset-zero fragment seen
   * - 53
     - last fragment seen
   * - 57:54
     - header length of the offset-zero fragment, in 32-bit words
   * - 127:58
     - zero

Each hole macro holds one way's hole list. Hole ``i`` (0 to 6) takes bits
``35i+34`` to ``35i``. Units are 8 bytes, so a hole that is still open at the
top ends at unit 8191. A new datagram starts with one hole, 0 to 8191.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``35i+34:35i+22``
     - first unit of hole ``i``
   * - ``35i+21:35i+9``
     - last unit of hole ``i``
   * - ``35i+8:35i``
     - tail, the last chunk of the data before the hole (unused for a hole
       that starts at unit 0)
   * - 247:245
     - holes in use, slots 0 up
   * - 255:248
     - zero

Link entry ``e`` is bits ``16*e[1:0]+15`` to ``16*e[1:0]`` of word
``e[8:2]`` in ``u_link``. Free-list position ``p`` is the same entry of word
``p[8:2]`` in ``u_free``, and holds a chunk number in bits 8:0 with 15:9 zero.

.. list-table::
   :header-rows: 1

   * - bits of a link entry
     - field
   * - 8:0
     - next chunk
   * - 14:9
     - bytes used in the chunk, minus one
   * - 15
     - last, the end of the chain

Free-list positions count modulo 1024 over the 512 entries, so the list is
empty when the pop position equals the tail and full when they differ by 512.

Chain order and the tail read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain of a datagram links every fragment received so far in offset order,
holes or not. The tail of a hole is the last chunk before it, and that chunk's
link points to the first chunk after the hole, or ends the chain. A fragment
that lands in a hole is therefore always put straight after the hole's tail.
Its first chunk becomes the tail's next, and its last chunk takes over the
tail's old next and last flag. A fragment in a hole that starts at unit 0 is
put at the head instead, and links to the old head. After the split the lower
hole keeps the old tail and the upper hole gets the fragment's last chunk.

The tail's old entry is read in the merge cycle, with the address taken from
the hole select. A link write to the same entry in that cycle is taken from
the write port instead of the read data. The merge of a fragment that does not
start at offset zero keeps the link read port from the emitter and the chain
walk, because whether it needs the port is known late in the cycle. The commit
writes the tail's next and last fields by mask in its own cycle and the
fragment's last entry one cycle later. Links between the chunks of one
fragment are written by the writer as it takes each number.

Hole merge and commit bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the lookup cycle every slot of the hole word is compared with the
fragment's first and last unit, for both ways and for the hole word of the
commit at once, and the results are registered with the word that the key
compare selects. In the merge cycle the one hole that contains the fragment
selects its split conditions. The fragment is kept
only if it lies inside one hole. A last fragment (more-fragments clear) must
also lie in the hole that reaches unit 8191, and then no upper hole is left.
The lower part of the hole stays if the fragment starts above its first unit,
and the upper part if a fragment that is not the last ends below its last
unit. A hole that disappears takes the last slot in use. The free chunk count
moves in the same cycle, so the next fragment's merge sees it.

The commit bypass is keyed by set. When the commit in the lookup cycle is to
the fragment's set, its whole context word replaces the one read, its hole
word replaces the hole word of its way, and an allocated key replaces that
way's key. This covers both a second fragment looking for the context that
the first one opened two cycles earlier and a fragment of the other way of the
set, since every write is built from a whole, current context word. The set
match is registered when the header is issued, from the set that the merge
stage will hold in the next cycle, and the fragment's key is compared with
the bypassed key from registers, so the bypass only picks among results
already formed.

Phase rule
~~~~~~~~~~

The key, context and hole macros are read only in even cycles and written
only in odd cycles. A header whose cycle in the parse register is odd waits
one cycle. The scanner uses even cycles that no header uses. Fragment commits
and evictions are the only writes after initialisation, and a fragment commit
always has the odd cycle it wants. The write address is chosen from the phase
alone, so it does not wait for an eviction's check of the macro output.

Writer and emitter
~~~~~~~~~~~~~~~~~~

The writer keeps each beat, rotated by the header length of non-first
fragments, and forms each 32-byte half of stored data from the kept beat and
the next. The rotation is decoded when the start beat enters the parse
register and is kept for the packet, and the staging registers choose between
the two halves from registered state only, since every case that a write
condition excludes leaves the register unloaded. The last beat can release two halves. When they belong to two
chunks, the beat is taken over two cycles. A completed chunk is always
written from the staging registers in a later cycle, so no path runs from the
parse register to the macro pins. A new beat may refill the staging registers
while the held chunk is written only when that write is sure, in an even
cycle, when the writer wins the pair, or when the emitter has nothing to read.
Bytes past a fragment's total length are never stored.

The writer takes chunk numbers from a two-word buffer in front of ``u_free``.
It may take the numbers of its fragment before that fragment's verdict, but
never before the verdict of the fragment ahead, so a rewind to the
fragment's first position returns its own numbers only. It rewinds when the
verdict keeps no chunks and when the last beat fails its checks.

The writer and the emitter use the two chunk pairs freely. When both want
the same pair in one cycle, the writer wins in even cycles and the emitter in
odd cycles. The emitter does not read a chunk whose staged data the writer
has yet to write, nor a link entry that is being written or waits to be.

The emitter reads a chunk and its link entry in one cycle and returns the
chunk in the same cycle. It hands one half a cycle to the
realign, the first straight from the macro output and the rest from a
register. It issues the next read only when nothing will be held when its data
arrives, and it reads the next datagram's head in the cycle in which the last
link of the one before arrives. The realign merges the words left over from
the previous half with the words of this one, and a datagram's last half can
need one more cycle for the words that overflow its last full beat. The first
output beat gets the new total length, the flags word with more-fragments and
offset cleared, and the checksum by RFC 1624 eqn. 3. Bytes past the datagram
end in the last beat are cleared.

Verdicts
~~~~~~~~

A fragment's verdict is reached in its merge cycle and applied at its commit.
The first that applies of the outcomes below decides.

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - counted in
   * - discarded
     - cluster error, framing fault, or bytes received not equal to the
       total length, found at the last beat
     - ``FRAGMENTS_BAD``
   * - discarded in the parse register
     - no payload
     - ``FRAGMENTS_BAD``
   * - discarded
     - new datagram, both ways valid, the older way not older than
       ``MIN_AGE``
     - ``FRAGMENTS_SET_FULL``
   * - datagram dropped
     - a rule of the interface, including a fragment that would have opened
       a new context
     - ``DATAGRAMS_DROPPED``
   * - discarded
     - more chunks needed than are free
     - ``FRAGMENTS_NO_CHUNKS``
   * - accepted
     - otherwise, evicting the older way if both were valid
     - ``FRAGMENTS_ACCEPTED`` and ``EVICTIONS_SET``

The length rule adds the header length of the offset-zero fragment to the
fragment's payload end, or 20 bytes while that header is unknown, and when the
offset-zero fragment arrives after the last one it adds its own header length
to the recorded end. The older way is the one with the larger age, way 0 on a
tie. A payload-free fragment is dropped in an even cycle, so its count never
meets a commit's in the same cycle. A commit that leaves no holes releases the
context and queues the datagram's head, length, SA index and latency stamp
for the emitter. A drop and a set eviction queue the released chain for the
scanner.

Headers are held while the completion queue (four entries) holds more than
two datagrams or the release queue (four entries) more than two chains, which
leaves room for the two fragments that can be between lookup and commit.

Scanner and eviction
~~~~~~~~~~~~~~~~~~~~

Ages count ticks of ``AGE_TICK + 1`` cycles, modulo 2\ :sup:`16`, and a
context's age is the tick count less its stamp. The scanner reads one context
word at a time, registers it and judges it in the next cycle, so a scan read
goes out at most every four cycles. A valid way older than ``TIMEOUT`` ticks
(``TIMEOUT`` not zero) is evicted before the scan moves on. Every pass records
the valid context with the largest age, and after set 63 that context is
evicted if free chunks are below ``LOW_WATER``, active contexts above
``HIGH_WATER``, or a fragment has been discarded for lack of chunks since the
last such eviction.

An eviction reads the set's context word in an even cycle and writes it in
the next, odd, cycle straight from the macro output, with the victim's valid
bit cleared. It writes only if the victim's valid bit and stamp are unchanged,
no fragment commits in that cycle, no merged fragment of the same set waits to
commit, and the release queue holds at most one chain. A victim that has
changed is given up and waits for the next pass. An eviction that is only
blocked is read again at the next free slot.

This rule closes the case of a fragment in flight. A fragment's update waits
in the merge register from its merge until its last beat, which for a
1,500-byte fragment at the lane rate is about 235 cycles. The merge takes one
packet at a time, so this is the only update that can be pending, and holding
back every eviction of its set keeps its commit from reviving an evicted
context, its own included. Once it has committed, the next read of the set
sees the commit in the macro, and the eviction proceeds only if the victim is
unchanged.

Bounded wait
~~~~~~~~~~~~

The scanner counts refusals: even cycles in which it asked for a read and a
header took the slot, and evictions held back at their write. After 128
refusals in a row headers are held until the scanner's read has been granted,
or its eviction has been written or given up. A scan read therefore waits at
most 128 even slots, 256 cycles, and a pass at most 16,640 cycles. A
blocked eviction gets its write once the release queue holds at most one
chain and the fragment ahead has committed, which waits for that fragment's
last beat. The plan (Eviction) bounds the wait for a context older than
``TIMEOUT`` from these terms. The unit bench runs back-to-back one-beat fragments at 0.49 a
cycle and sees a timed-out context evicted 13,261 cycles into the stream.

Chain freeing
~~~~~~~~~~~~~

Released chains (head and chunk count) wait in a queue of four. The walk
takes one chunk every two cycles. In one cycle it reads the chunk's link and
returns the chunk to the free list, and in the next it follows the link. It
uses only cycles in which neither a merge nor the emitter needs the link read
port. A walk never reads an entry that is being written or waits to be.

The free list writes every return one cycle after it is made, from a register
of the emitter's returns and one of the walk's. Both return a chunk only in a
cycle in which they read its link, and they never read the link port in the
same cycle, so the one write port never has two returns at once.

The free chunk count is a register. It drops by a fragment's chunks in its
merge cycle, rises again when that fragment fails its last-beat checks, and
rises by one a cycle after each return is written, so two cycles after the
return.

Initialisation
~~~~~~~~~~~~~~

After the core reset ends, cycle ``k`` for ``k`` from 0 to 127 writes
free-list word ``k``, position ``p`` getting chunk ``{p[0], p[8:1]}``, and
cycles 0 to 63 also write context word ``k`` with zeros. Chunks taken in a row then
alternate between the two pairs, which makes clashes between the writer and
the emitter rarer. ``init_done`` rises after cycle 127, with 512 free chunks,
the tail at position 512 and the pop position at 0. ``in_ready`` stays low
until then. The key, hole and link macros need no clearing, because nothing
reads them for a set before a valid context exists.

Checks
~~~~~~

The assertions of every unit start after the first core reset, because every
register is unknown before that. They are enabled by a register that is
cleared when simulation starts, set by the reset and read by the assertions
alone, so synthesis removes it. The key, context and hole wrappers assert
that no cycle both reads and writes their macro.

Measured rates
~~~~~~~~~~~~~~

The unit bench drives the merge stream with no gaps and takes every egress
beat. The rate is the number of fragments taken divided by the cycles it took
to take them.

.. list-table::
   :header-rows: 1

   * - workload
     - fragments a cycle
     - limit
   * - 200 one-beat fragments (28 bytes), two a datagram
     - 0.50
     - one header every two cycles
   * - 16 two-beat fragments (64 bytes), two a datagram
     - 0.50
     - none, the completion queue absorbs the burst
   * - 120 two-beat fragments in datagrams of 30
     - 0.50
     - none
   * - 200 two-beat fragments, two a datagram leaving in three beats
     - 0.50
     - none
   * - 200 two-beat fragments, two a datagram leaving in four beats
     - 0.34
     - emitter
   * - 80 three-beat fragments (92 bytes) in datagrams of 40
     - 0.22 (0.25 between completions)
     - the last beat's two chunks are taken over two cycles
   * - 200 three-beat fragments, two a datagram
     - 0.20
     - writer and emitter on the same pairs, and the emitter

The emitter hands one half-chunk a cycle to the realign and needs one more
cycle when a datagram's last half overflows its last full beat, so a datagram
of two 64-byte fragments with 20-byte headers (100 bytes out) takes five to
six cycles for four beats in. With 24 and 32-byte headers (96 bytes out, the
shape of the testbench's fragment-rate figure) it takes four. A backlog of
``2 * LANE_FIFO_DEPTH`` fragments of the 100-byte kind passes at the full
rate, and longer runs of them settle at the emitter's rate, just under the
0.36 that four lanes offer.
Datagrams of many 64-byte fragments keep the emitter at two cycles a
fragment, which matches the input.

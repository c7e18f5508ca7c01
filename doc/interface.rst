Talc-FAS interface
==================

Talc-FAS takes classified source packets on one 128-bit ingress stream,
stores the flows that its eight outputs play or are about to play, and sends
the outputs back out on one merged 128-bit egress stream. Each output plays a
current source and can cut over to a pending source at a frame start whose RTP
timestamp matches, rewriting sequence numbers and timestamps so that the
receiver sees one continuous stream. This page gives everything that can be
seen at the ports and registers. The internal structure is in the plan.

All figures below are in cycles of ``clk`` unless a clock is named. An edge is
a rising edge of ``clk``. A word is transferred on a stream at an edge where
both valid and ready are sampled high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asynchronous assertion
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ingress handshake
   * - ``in_data``
     - in
     - 128
     - ingress word, byte ``k`` on bits ``8k+7:8k``
   * - ``in_keep``
     - in
     - 16
     - ingress byte enables
   * - ``in_last``
     - in
     - 1
     - last word of a packet
   * - ``in_flow``
     - in
     - 8
     - flow index of the packet, constant over the packet
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - egress handshake
   * - ``out_data``, ``out_keep``, ``out_last``
     - out
     - 128, 16, 1
     - egress word, as for ingress
   * - ``out_port``
     - out
     - 3
     - output number, ``2 * slice + output``, constant over the packet
   * - ``reg_clk``
     - in
     - 1
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous assertion
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1, 1
     - register port handshake on ``reg_clk``
   * - ``csr_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - byte address, word aligned
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``test_mode``
     - in
     - 1
     - 0 in normal operation
   * - ``test_se``
     - in
     - 1
     - scan enable, 0 in normal operation
   * - ``test_si``, ``test_so``
     - in, out
     - 48, 48
     - scan chain inputs and outputs

Outside scan test, ``test_mode`` and ``test_se`` are held at 0 and
``test_si`` is ignored. ``test_so`` then carries no defined value.

Packets
-------

A packet is a run of words from a first word to a word with ``last`` set.
Packets are contiguous on both streams: the words of one packet are never
interleaved with words of another. Byte ``k`` of a word is lane ``k``. The
first byte of a packet is lane 0 of its first word. ``keep`` is all ones on
every word except the last, where it is contiguous from lane 0 (``0x0001`` to
``0xFFFF``). A packet is 1 to 128 words long.

Every packet starts with a 12-byte RTP header in its first word, in network
byte order:

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Bits of the first word
   * - marker
     - bit 7 of byte 1
     - ``data[15]``
   * - sequence number
     - 2 (high), 3 (low)
     - ``{data[23:16], data[31:24]}``
   * - timestamp
     - 4 (high) to 7 (low)
     - ``{data[39:32], data[47:40], data[55:48], data[63:56]}``

The marker is read from ``data[15]`` even when ``keep`` leaves out byte 1.

A packet is a *frame start* when the previous packet of the same flow carried
the marker. A flow that has sent no packet since the main reset has no frame
start until after its first packet with the marker. The frame start state of a
flow is updated by every ingress packet, including those that are dropped
later as malformed.

A packet is *malformed* when it is longer than 128 words, or when its first
word holds fewer than 12 bytes. Malformed packets are never sent.

Ingress
-------

``in_ready`` is high in normal operation, so the ingress never applies
back-pressure while traffic runs. It is low while the main reset is applied
and for at most 8 cycles after ``rst_n`` rises, and while the datapath is held
for a memory test. For a memory test it falls only at a packet boundary: after
the edge that transfers a word with ``in_last``, or while no packet is open.
``in_flow``, ``in_keep`` and ``in_last`` are only sampled with ``in_valid``.

Each ingress word is written into the memory of every slot that stores its flow
within 8 cycles (see the latency figures below).

Outputs, slots and sources
--------------------------

There are eight outputs, two in each of four slices. Output ``o`` of slice
``s`` is egress port ``2 * s + o`` and has its registers at
``0x1000 * (s + 1) + 0x40 * o``. Each output owns two slots. A slot stores the
packets of one flow in a ring of 512 words with up to ``DESCRIPTOR_DEPTH``
packets (4 in this release, read from ``CONFIG``). At any time one slot of an
output is its *current* slot, which holds the flow that it plays, and the other
is its *pending* slot, which holds the flow that it may cut over to.

A packet is stored by a slot when the slot is enabled and its flow equals the
slot's source. A slot starts storing at the first word of a packet, so a slot
that is enabled or changed in mid-packet skips the rest of that packet. Two
outputs may select the same flow, and both slots of one output may select the
same flow. Each slot then stores its own copy.

The current slot is read in arrival order. A packet counts as sent once the
output has committed to sending it, which happens before its first word
leaves and is never withdrawn. A packet is sent only once all of
its words are stored (store and forward), so a packet is never cut short on
egress.

Drops
^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Slot
     - Outcome
     - Counter
   * - longer than 128 words
     - either
     - the whole packet is dropped
     - ``MALFORMED_DROPS``
   * - first word holds fewer than 12 bytes
     - either
     - the whole packet is dropped
     - ``MALFORMED_DROPS``
   * - would overwrite a word not yet sent (up to two words early)
     - either
     - the whole packet is dropped
     - ``OVERRUN_DROPS``
   * - descriptor queue full at the first word
     - current
     - the whole packet is dropped
     - ``OVERRUN_DROPS``
   * - room needed for a new packet
     - pending
     - the oldest packets are discarded
     - none

Every packet that an output drops counts once, in one of its two counters. A
packet that a slot drops for room is counted at its last word, so a packet
longer than 128 words counts in ``MALFORMED_DROPS`` alone, even when a slot
dropped it for room before its 129th word. A packet that both slots of one
output drop counts once. A packet longer than 128 words is counted at its
129th word.

Packets that a slot has stored and then discards are not counted. This
happens in the pending slot to make room, in either slot at a cutover (see
After a cutover), at a write of ``PENDING_SOURCE``, and at the end of a
memory test. The same holds for a packet that a slot abandons while storing
it because a write of ``PENDING_SOURCE`` or a cutover clears the slot. None of
these packets can still be sent by the output.

In the pending slot, at the first word of each packet, every stored packet
that starts within the 128 ring words from the new packet's first word is
discarded, and, if the descriptor queue is then still full, the oldest packet
is discarded as well. A packet that is being stored therefore always fits, even
if the slot becomes the current slot during the packet, unless the slot still
holds committed words (below). Every packet makes room at its first word,
including one that is malformed or dropped later, and a dropped packet leaves
the slot's write position where it was before the packet. The pending slot
holds the newest packets that fit in the ring less 128 words, at most
``DESCRIPTOR_DEPTH - 1`` of them while a packet is being stored.

Committed words in the pending slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A word of a packet that the output has committed to sending is never
overwritten. After a cutover the new pending slot can still hold unread words
of such a packet, for example while ``out_ready`` is low. The slot then
starts storing right behind the committed packet, so it has 512 words less
the unread words for new packets, and at least 384. Each first word makes
room as above, but the committed words are not stored packets and are never
discarded. A packet that would overwrite an unread committed word is dropped
whole and counted in ``OVERRUN_DROPS``. A write of ``PENDING_SOURCE`` while
committed words are unread restarts the slot behind them in the same way.
Once they have been read, the whole ring is used again.

For example, with a committed packet of 32 words unread, a new pending source
sends five packets of 120 words. The first four are stored in the 480 free
words. The fifth is dropped and counted, and its room step has discarded the
first, so the slot holds the second to the fourth.

Sending
^^^^^^^

An output sends the packets of its current slot in arrival order. The first
word of each sent packet has its sequence number and timestamp rewritten:

* sent sequence number = stored sequence number + ``SEQUENCE_OFFSET``,
  modulo 2\ :sup:`16`
* sent timestamp = stored timestamp + ``CURRENT_OFFSET``, modulo 2\ :sup:`32`

All other bytes, including the marker and ``keep``, are sent unchanged. Lanes
outside ``keep`` carry no defined value. An output with no current source
sends nothing.

Egress
------

The four slices share one egress port. Each slice takes its two outputs in
round robin, and the slices are served in round robin, one packet at a time.
The order of packets between different outputs is otherwise free. Packets of
one output leave in the order in which they are sent, and ``out_port`` names
the output.

While ``out_ready`` is high, the egress sends one word per cycle whenever a
packet is ready, so it carries 144 Gb/s. One word per cycle needs packets of
at least 2 words spread over the four slices, or of at least 5 words from one
slice. Shorter packets leave more slowly, and the rules of Drops apply to them.
``out_valid`` may fall between the
words of a packet. Once ``out_valid`` is high it stays high, with the word
unchanged, until the word is transferred. When ``out_ready`` falls, words
already in flight are kept in a port FIFO and no word is lost. Each cycle of
back-pressure delays the following words by at most one cycle.

``out_valid`` is low while the main reset is applied and for at most 8 cycles
after ``rst_n`` rises.

Cutover
-------

Software writes an output's ``PENDING_SOURCE`` and ``PENDING_OFFSET``, then
writes ``CUTOVER`` with ``arm`` set. The output then cuts over to the pending
slot at a frame start, so that the two streams join at a frame boundary.

Matched cutover
^^^^^^^^^^^^^^^

This is the normal case: the output has a current source, and ``force`` is 0.

1. Once armed, the output waits until it has sent a packet of its current flow
   with the marker set (the end of a frame).
2. The search starts when the current slot holds the next packet to be sent,
   and that packet is a frame start. If the next packet is not a frame start
   (it was dropped in the slot), the output waits for the next frame end. The
   search starts once ``T``'s last word is stored. Let
   ``T`` be the stored timestamp of that packet. The target is
   ``T + CURRENT_OFFSET - PENDING_OFFSET`` (modulo 2\ :sup:`32`).
3. While the search runs, the output sends nothing. The target is compared
   with every frame start stored in the pending slot, and with each frame start
   that the pending slot stores while the search runs.
4. On a match, the output cuts over: it sends the matching pending packet next
   and continues through the pending slot. ``SEQUENCE_OFFSET`` becomes the last
   sent sequence number, plus one, minus the matched packet's stored sequence
   number. ``CURRENT_OFFSET`` becomes ``PENDING_OFFSET``. If several stored
   frame starts match, the oldest is taken. Until an output sends its first
   packet after the main reset, its last sent sequence number counts as
   65,535, so the output's sequence restarts at 0. A memory test keeps it.
5. The search ends without a match when ``WAIT_LIMIT`` cycles have passed
   since it started, or when the current slot has fewer than 128 free words or
   at most one free descriptor, whichever comes first. Both reserves leave room
   for the packet that arrives while ``T`` is being sent. A packet counts
   against the descriptors once its last word is stored, and against the free
   words from its first word. A search needs 4 cycles to find a match, so with
   a ``WAIT_LIMIT`` below 4 it always ends without one. The reserves end a
   search no earlier than its fifth cycle, so a frame start stored before the
   search is still found. The output then counts a miss,
   sends the current frame start ``T`` and continues in the current slot. It
   stays armed and searches again at the next frame end.

A frame start that the pending slot discards while the search runs (to make
room) is no longer a candidate. A matched packet that is discarded before the
cutover takes effect counts as no match, and the search goes on.

Forced cutover
^^^^^^^^^^^^^^

With ``force`` set, the output waits for neither the marker nor a current frame
start. It finishes the packet that it is sending, keeps sending its current
flow, and cuts over at the first frame start that the pending slot stores after
the arm, with no timestamp match. This also serves when the current source has
stopped. The offsets change as for a matched cutover. A frame start that the
pending slot discards before the cutover takes effect is no candidate, and the
next one is taken.

Every packet that the current slot stored before that frame start belongs to
the current flow up to the join, so it is sent once, in order, ahead of the
frame start, whether the pending source is another flow or the playing flow
itself. Packets that the current slot stores from the frame start on are not
sent. The cutover takes effect at the frame start all the same, so behind a
closed egress the registers show it while those packets still wait. They are
sent with the offsets that applied before the cutover. ``SEQUENCE_OFFSET``
follows the last of them and takes its new value only once the output has
committed to that packet, while ``CURRENT_OFFSET`` changes at the cutover. The old current slot
keeps them when it turns pending, and it stores nothing and offers no
candidate until the output has committed to the last of them. A write of
``PENDING_SOURCE`` does not discard them, and another cutover of the output
waits until then too. A memory test discards those that the output has not
yet committed to, like other stored packets. For example, with output 4 playing flow 60
and flow 61 pending, a 32-word packet A of flow 60 and two 2-word packets B
and C, then a frame start of flow 61, leave as A, B, C and the frame start,
however closely the frame start follows C.

Output with no current source
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the main reset and after a memory test, an output has no current source.
Such an output, once its pending source is enabled, takes the first frame
start that the pending slot stores, whether or not it is armed or forced.
``SEQUENCE_OFFSET`` becomes 0 and ``CURRENT_OFFSET`` becomes
``PENDING_OFFSET``. A frame start that the pending slot discards before the
cutover takes effect is no candidate, and the next one is taken.

After a cutover
^^^^^^^^^^^^^^^

In every cutover the two slots swap roles. The new current slot keeps the
matched packet and the packets stored after it, and discards older ones. The
new pending slot discards all it held, apart from the current packets that a
forced cutover sends ahead of its frame start (Forced cutover), and starts
storing at the next first word of ``PENDING_SOURCE`` once the output has
committed to the last of those. ``PENDING_SOURCE`` is not changed, so it names the
flow now playing until software writes it again. ``CURRENT_SOURCE`` takes the
pending source, ``CUTOVERS`` counts one, and ``arm`` and ``force`` are
cleared.

Registers
---------

Accesses use byte addresses and are word aligned (``csr_addr[1:0]`` is
ignored). A read of an unmapped address returns zero and a write to it is
ignored; both are acknowledged. A write to a read-only register is ignored.
Bits that the tables do not name read as 0, and writes to them are ignored.
Counters are 32 bits, wrap, and are cleared only by the main reset. Every
register is cleared by the main reset unless the table gives another reset
value.

Spine registers
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5441_4C43``
   * - ``0x0004``
     - ``CONFIG``
     - RO
     - [7:0] ``DESCRIPTOR_DEPTH``, [11:8] slices (4), [15:12] outputs per
       slice (2)
   * - ``0x0010``
     - ``BIST_CONTROL``
     - RW
     - write [0] = 1 starts a memory test, ignored while one runs. Read [0]
       is 1 from the start write until done is set
   * - ``0x0014``
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] pass. Both are cleared when a test starts, and at its
       end both are set at the same edge (pass only if no memory failed)
   * - ``0x0018``
     - ``BIST_FAIL_MAP``
     - RO
     - bit ``8 * slice + macro`` set for a memory that failed
   * - ``0x001C``
     - ``BIST_CYCLES``
     - RO
     - cycles from the edge of the start write to the edge that sets done,
       of the last completed test
   * - ``0x0020``
     - ``INGRESS_PACKETS``
     - RO
     - packets transferred at the ingress (counted at the last word)
   * - ``0x0024``
     - ``INGRESS_FRAME_STARTS``
     - RO
     - of those, frame starts
   * - ``0x0028``
     - ``EGRESS_PACKETS``
     - RO
     - packets transferred at the egress (counted at the last word)

Output registers
^^^^^^^^^^^^^^^^

At ``0x1000 * (s + 1) + 0x40 * o`` plus the offset below, for slice ``s`` and
output ``o``. Offsets from ``0x080`` to ``0xFFF`` in a slice are unmapped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - ``0x00``
     - ``PENDING_SOURCE``
     - RW
     - [7:0] flow, [8] enable. A write clears the pending slot (see below)
   * - ``0x04``
     - ``PENDING_OFFSET``
     - RW
     - timestamp offset of the pending source
   * - ``0x08``
     - ``CUTOVER``
     - RW
     - [0] arm, [1] force. Read [2] search running
   * - ``0x0C``
     - ``WAIT_LIMIT``
     - RW
     - [23:0] search wait in cycles, reset value ``0x00FFFF``
   * - ``0x10``
     - ``CURRENT_SOURCE``
     - RO
     - [7:0] flow, [8] valid. A memory test clears valid and keeps the flow
   * - ``0x14``
     - ``CURRENT_OFFSET``
     - RO
     - timestamp offset in use
   * - ``0x18``
     - ``SEQUENCE_OFFSET``
     - RO
     - [15:0] sequence offset in use
   * - ``0x1C``
     - ``CUTOVERS``
     - RO
     - completed cutovers
   * - ``0x20``
     - ``MISSES``
     - RO
     - searches ended without a match
   * - ``0x24``
     - ``OVERRUN_DROPS``
     - RO
     - packets dropped for room by the output's slots, each packet once
   * - ``0x28``
     - ``MALFORMED_DROPS``
     - RO
     - malformed packets dropped by the output's slots, each packet once
   * - ``0x2C``
     - ``CUTOVER_TIMESTAMP``
     - RO
     - RTP timestamp with which the first packet of the last cutover is sent
       (see Cutover timestamp)

A write of ``PENDING_SOURCE`` discards every packet in the pending slot,
abandons any packet that the slot is storing, and makes the slot store the new
source from that source's next first word. A write of ``CUTOVER`` sets ``arm`` and
``force`` to the written bits. Writing ``arm`` as 0 disarms the output.

Cutover timestamp
^^^^^^^^^^^^^^^^^

``CUTOVER_TIMESTAMP`` is the RTP timestamp that the first packet from the new
source carries at the egress, after the rewrite, for the output's last
completed cutover: matched, forced, or taken by an output with no current
source. That packet is the frame start that the cutover takes, and the value is
its stored timestamp plus the ``CURRENT_OFFSET`` that the cutover sets, modulo
2\ :sup:`32`. In a matched cutover this equals ``T`` plus the old
``CURRENT_OFFSET``, the timestamp with which the held-back current frame start
would have been sent, since the streams join there.

* After the main reset it reads 0, and it stays 0 until the output's first
  cutover.
* Only a cutover changes it. A miss, an abandoned search, a write of
  ``PENDING_SOURCE``, ``PENDING_OFFSET`` or ``CUTOVER`` and a memory test leave
  it as it was. An output with no current source, after the main reset or
  after a memory test, therefore reads 0 or the value of its last cutover
  before the test, until it cuts over again.
* The new value is taken at the edge at which ``CUTOVERS`` counts the cutover.
  A read of ``CUTOVERS`` followed by a read of ``CUTOVER_TIMESTAMP`` therefore
  returns the value of the counted cutover or of a later one. That edge comes
  before the output can send the packet, so the new value reads before the
  packet's first word leaves at the egress.
* A packet that the cutover takes but that is never sent, because a memory test
  clears the slot or a second cutover comes first, still sets the register to
  the value that it would have carried.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of ``CUTOVER`` in the cycle in which a cutover completes
     - the cutover completes, then the written value is taken, so a write
       with ``arm`` set arms the output again
   * - write of ``PENDING_SOURCE`` while armed
     - the pending slot is cleared as for any write and the output stays
       armed
   * - write of ``PENDING_SOURCE`` while a search runs
     - the search is abandoned without a miss, the current frame start is
       sent, and the output searches again at the next frame end
   * - write of ``PENDING_OFFSET`` while a search runs
     - the target keeps the old offset. The new one applies to the next
       search and to the offset taken by a cutover in this search
   * - write of ``PENDING_OFFSET`` in the cycle in which a cutover completes
     - the cutover takes the old offset as ``CURRENT_OFFSET``, and the
       packet that it takes and ``CUTOVER_TIMESTAMP`` both use it. The new
       offset applies to the next cutover
   * - write of ``CUTOVER`` while a search runs
     - with ``arm`` set: the search goes on, with ``force`` as written taking
       effect at once. ``T`` stays held, and the first frame start stored
       after the write is taken as well as a match. Either cutover joins the
       streams at ``T``, so ``T`` and the current packets behind it are not
       sent. With ``arm`` clear: the search is abandoned as above
   * - write of ``CUTOVER`` with ``arm`` set after a frame end was sent and
       before ``T``
     - the frame end is kept and the search starts from ``T``
   * - write of ``WAIT_LIMIT`` while a search runs
     - the new limit applies at once, counted from the search's start
   * - the same flow as current and pending source
     - allowed. A matched cutover then finds the same frame start and joins
       seamlessly
   * - two outputs on one source
     - allowed. Each output stores and sends its own copy
   * - counter increment and read in the same cycle
     - the read returns the value before the increment
   * - read of ``CUTOVER_TIMESTAMP`` that meets the update at a cutover
     - the read returns either the whole old value or the whole new value,
       never bits of both. Which of the two cannot be told from the ports:
       the register port crosses from ``reg_clk``, so no port can place a
       read in one ``clk`` cycle
   * - memory test start during traffic
     - the datapath is held at packet boundaries first (see below)
   * - memory test start during a register access
     - accesses are serial, so a start write is itself the access. Other
       registers stay accessible while the test runs
   * - second start write while a test runs
     - ignored

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
and holds them until ``csr_ack`` rises. ``csr_rdata`` is valid while
``csr_ack`` is high after a read. The requester then lowers ``csr_req``, and
``csr_ack`` falls after it. A new request may start once ``csr_ack`` is low.
Each access is performed exactly once. ``csr_ack`` rises at most 9 cycles of
``reg_clk`` after ``csr_req`` rises.

Each access that ``csr_ack`` acknowledges has taken effect. ``csr_ack`` stays
high until ``csr_req`` falls, however long that takes, and nothing is
performed again while it is high.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the datapath, the slices, every register and counter, the memory test
       result
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the register port side on ``reg_clk`` only

While ``rst_n`` is low, ``in_ready``, ``out_valid`` and ``csr_ack`` stay low
from the first edge of each clock after it falls. A reset of the main domain
alone clears all configuration. A register request that is outstanding, or
that arrives during the reset, waits and is performed after the reset ends. An
access that was performed but not yet acknowledged when the reset started is
performed again after the reset, and then acknowledged. ``csr_ack`` never rises
while ``rst_n`` is low. If ``csr_ack`` was already high when the main reset
started, it is held low during the reset and rises again after it while
``csr_req`` is still high, and the access is not performed again.

A reset of the register domain alone clears the request and ``csr_ack``.
``csr_ack`` is low while ``reg_rst_n`` is low. A request raised during the
reset is not performed while it lasts. It is taken after the reset if
``csr_req`` is still high then. An access that the ``clk`` side had already
started is finished there but not acknowledged. The datapath and all
configuration are unaffected.

Both resets may be applied together, in any order.

Memory test
-----------

A write of ``BIST_CONTROL`` with bit 0 set starts a test of all 32 memories.
The datapath is held first: ``in_ready`` falls at the next packet boundary,
and once the egress has sent the packets that it has granted, the outputs
commit to no more packets. Each slice then
clears its stored packets and each output's current source, keeps the rest of
its configuration (pending sources, offsets, wait limits) and clears ``arm``
and ``force``. The packets that the outputs have committed to are not stored
packets, so they are kept, and the egress sends every one of them before the
memories are tested. The test then runs March C- with a solid and a
checkerboard background on all memories in parallel. At the end each slice
clears the same state again, so that an ``arm`` or ``force`` written during the
test is cleared as well. ``BIST_STATUS`` shows done, with pass set if no memory
failed, ``BIST_FAIL_MAP`` shows which failed, and ``in_ready`` rises again.
Done is set only once the datapath is released.
A test abandons a running search before the memories are tested, and the
search counts a miss only if it has ended as in Matched cutover, step 5,
before that. The frame start table is not cleared by a test. Each output is then silent until its next
cutover, which takes the pending slot's first stored frame start as for an
output with no current source.

A test completes within 20,000 cycles from the start write, including the wait
for the datapath to empty, when ``out_ready`` is high and an ingress packet
that is open at the start write ends without pause.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Counted as
   * - ingress to memory write
     - 8 cycles
     - edge that writes the word into its memory, minus the edge that
       transfers it at the ingress, plus one
   * - memory read to egress
     - 9 cycles
     - edge that transfers the word at the egress, minus the edge that reads
       it from its memory, while ``out_ready`` is high
   * - last word at the ingress to first word at the egress, egress idle
     - 20 cycles, and 23 for the frame start that a takeover takes
     - edge that transfers the first word at the egress, minus the edge that
       transfers the last word at the ingress

Each cycle in which ``out_ready`` is low adds at most one cycle to the second
figure for the words behind it.

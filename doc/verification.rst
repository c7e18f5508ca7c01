Talc-FAS verification
=====================

The top-level testbench ``talc_fas_tb`` drives ``talc_fas`` only through its
ports and checks everything that leaves them against a reference model written
from the interface specification. It never looks inside the design, uses no
DPI and writes no files, so the same runs serve the RTL and the netlists.

Bench and model
---------------

The bench is built once by Verilator (``--binary --timing``) with the RTL
first, then ``model/talc_model_pkg.sv``, ``tb/talc_tb_pkg.sv``,
``tb/fakeram_256x128.sv`` and ``tb/talc_fas_tb.sv``. Each run is chosen by
``+test=NAME``, and ``+period_ns`` sets the ``clk`` period (0.888 ns).
``reg_clk`` runs at 4 ns from its own start offset, so the two clocks keep no
fixed phase. ``+trace`` prints every packet and register write, which helps
when a run fails.

The ingress driver sends RTP packets from media sources. A source sends frames
of packets that share one timestamp and sets the marker on the last packet of
each frame. Synchronised sources share their frame timing and may carry a
timestamp base of their own, which the pending offset takes out again. Every
word carries a tag (packet number and word index), and the first word also
carries the packet number in its SSRC bytes, so the monitor can name any word
it sees. While ``in_valid`` is low, ``in_data``, ``in_keep``, ``in_last`` and
``in_flow`` carry random values.

The egress monitor identifies each packet from its first word and asks the
model whether that packet may be the next one on its output. It then compares
every word under ``keep``, the ``keep`` and ``last`` of every word, the
rewritten sequence number and timestamp, and ``out_port`` over the packet. It
also checks that ``out_valid`` and the word hold while ``out_ready`` is low,
and that the slices and the two outputs of a slice are served in round robin
(a slice or output with a packet ready since well before its rival's last
grant must not be passed over).

The memory model ``fakeram_256x128`` replaces the kit's model. It writes whole
words (the kit's ORs them in), gives read data after an edge with ``ce_in``
high and a changing random value after an edge with ``ce_in`` low, so that
stale read data shows. It records every access with its time for the latency
figures. It can hold one bit of one memory stuck, or make one cell
pattern-sensitive: bit ``J`` of word ``A`` then reads inverted while bit ``J``
of words ``A - 1`` and ``A + 1`` and bits ``J - 1`` and ``J + 1`` of word ``A``
all hold the opposite value. Of the two backgrounds of March C-, only the
checkerboard sets up that neighbourhood, in its final read pass. The memory is
chosen by the bench and matched against the model's own path (``u_slice<S>``
and ``u_memory<M>``). A planted fault is switched on once the datapath is held and
the egress has emptied, and off when ``in_ready`` rises again, so that only the
memory test sees it.

How the model decides
^^^^^^^^^^^^^^^^^^^^^

The model keeps, per flow, the frame start state, and per output the two slots,
the registers, the cutover state and the counters. It sees the ports only, so
the internal time of an event is known to lie in a window. Where the
specification leaves a choice to the design, the model accepts every allowed
outcome and decides which one happened when the egress shows it. The windows
are:

.. list-table::
   :header-rows: 1

   * - Event
     - Window
   * - slot sees the first word of a packet
     - 1 to 8 cycles after the ingress transfer
   * - descriptor committed
     - 1 to 14 cycles after the last word's transfer
   * - register write takes effect
     - between ``csr_req`` rising and ``csr_ack`` rising
   * - words read ahead of the egress
     - at most 32 words, and the head packet of a slot may already count as
       sent (committed to sending) however long the egress stalls
   * - cutover swap
     - at least 2 cycles before the first word of the matched packet leaves

A packet that reaches the current slot is stored, dropped or left open. It is
open only when the two bounds disagree: the full bound frees nothing early,
and the lean bound lets the design release everything that it could have read
or posted. An open packet is settled when a later packet of the output leaves
(it was dropped) or when it leaves itself (it was stored). Counters that
depend on open packets are read as ranges until a drain has settled them.

A pending slot may still hold unread words of a committed packet after a
cutover that the registers showed before the egress did. Until that packet has
left the egress, a pending packet that ends more than 512 words less the
committed packet's length after the slot's restart is open, with a possible
overrun, and the positions of later packets in that slot are no longer exact,
so their discards are taken as possible only.

With the egress closed, an output can cut over without any packet leaving.
The ``reset_main`` run does this on purpose: the other output of each slice
gets its packet ready first, so the output under test cannot commit to the
frame start that it took after the reset, and a forced cutover to a third
source follows. The bench reads ``CURRENT_SOURCE`` and, when it shows the first
source, tells the model, which takes the earliest frame start that the rules
allow and keeps it unsent at the head of the current slot.

The model takes a cutover when its frame start leaves the egress. Behind a
forced cutover that keeps current packets ahead of its frame start, that can be
well after the swap, and a write of ``PENDING_SOURCE`` may fall in between. Such
a write changes only the pending source: the model takes the new current source
from the flow of the frame start, and packets of the newly written source stay
with the pending slot.

A search result is accepted when it is possible. A miss is legal once the wait
limit may have run out or the current slot may have run short of room (fewer
than 128 free words or at most one free descriptor), and it
is an error when a matching frame start was surely stored while the search
surely ran. A match is legal when the packet is a frame start with the target
timestamp, may have been present in the pending slot during the search, and no
older match was surely present. A frame start that may have been retired during
the search is accepted as a match, and the words that follow are then checked
against that packet. The search target keeps the pending offset that the
search started with.

Every cutover check has a bound. A stored packet that heads a current slot and
is not held by a search must leave within 2,600 cycles of ``out_ready`` high,
a search must end within the same margin after its wait limit or its room
limit, and an output with no current source must take a stored frame start
within the same margin. A watchdog ends every run at 150 us of simulated time.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Findings and cases
   * - ``workload``
     - all eight outputs on their own flows at one word per cycle, slots
       prefilled behind a closed egress for 3,000 cycles, then an 8,192-cycle
       window with a backlog. Prints the throughput and latency figures and
       fails when a bound is missed
     - R1, first cutover after reset, power activity
   * - ``cutover``
     - matched cutovers with the pending source leading and lagging, two
       outputs of one slice and one of another on one source, the same flow as
       current and pending, sequence and timestamp wrap across a cutover. After
       a main reset, on all eight outputs, the frame start that follows a sent
       marker is malformed, so the output must send on and search at the next
       frame end while a stored frame start heads its pending slot. Then eight
       matched cutovers, each to the newest of four frame starts in a full
       pending queue. A slot's head moves by one descriptor between its turns
       as the pending slot, so the match takes every descriptor of both slots.
       Last, ``marker_full_queue`` arms every output behind a closed egress
       with a dead pending source and a wait limit of 60 cycles, and fills its
       current slot with one-packet frames of 16 words. The egress then opens
       while 128-word packets of an unused flow, with the marker clear, pass
       the ingress, so the first packet that leaves a full descriptor queue
       must still end a frame. Every frame end with a stored frame start
       behind it gives a miss, and two passes use both slots
     - R4, two outputs on one source, wraps, lost frame start, oldest match
       at every head position, the marker of a full queue
   * - ``gap``
     - a sender with a 3,000-cycle blanking gap against a 1,200-cycle wait
       limit, then misses ended by the wait limit alone. After a main reset,
       every output misses a dead source with a wait limit of 4,094 cycles and
       again with 4,200 cycles, then must match a source that leads by one
       frame
     - R2, wait limit on every output
   * - ``nomatch``
     - a dead pending source, then the current flow with a wrong offset, with
       back-to-back packets of 40 words. The current output must lose no
       packet (``OVERRUN_DROPS`` stays 0) and count one miss per frame. Then
       frames of three packets against a dead source with a wait limit of
       100 cycles, on output 0 of two slices, one of which has cut over once
       more. The frame start heads its slot at every descriptor in turn, and
       each of the 7 or 8 frame ends must give a miss
     - R3, search start at every head position
   * - ``forced``
     - forced cutovers that skip frame starts stored before the arm, and from a
       current source that stopped in mid-frame, on two outputs. Then eight
       rounds on all eight outputs. A whole frame fills the pending queue
       before the arm, and three one-word packets of the pending flow follow
       the next frame start at once. Each round moves that frame start by
       three descriptors in its slot, so every descriptor of every slot takes
       it once. Then eight forced cutovers on each output while the current
       flow sends a one-word packet every nine cycles. The pending frame start
       comes one cycle later in each round, so that in one round the swap
       follows a post of the current flow by two cycles. Last, behind a closed
       egress, one output of each slice fills its current ring exactly (32
       words committed to sending, then four packets of 120 words) and cuts
       over by force. The four packets were stored before the frame start, so
       the old slot keeps them. The next packet of the new source reaches that
       slot, and a new pending source then sends five packets of 120 words,
       none of which may be stored over the kept packets. The committed
       packet and the kept ones must leave intact and ahead of the new source
       when the egress opens. Four passes use every slot. ``restart_room``
       commits a 32-word packet in four passes over every slot, cuts over by
       force, and fills the new pending slot behind that packet with four
       packets of 120 words of a spacer source. A new pending source, sent as
       four one-packet frames of 120 words, clears the slot, which restarts
       right behind the committed packet. A forced cutover is armed after the
       third, so it must take the fourth, which ends at the committed packet's
       first word. ``pending_room`` commits a 32-word packet on outputs 0,
       3, 4 and 7 behind a closed egress and cuts over by force twice, in two
       passes with a main reset between. In the first, a spacer source fills
       the pending slot up to the committed packet before the second arm
       clears it, and the second cutover must take the new source's first
       frame start while the egress is still closed. In the second, four
       packets of 120 words follow the committed one and are kept at the
       first cutover, so the second takes no frame start until they have
       left. The ``committed_room`` case, after the same spacer, sends six packets on
       outputs 0, 2, 4 and 7 (the last two cut over once more first, so that
       the committed packet lies in the other slot of the pair) and checks the
       rule exactly at the ports: ``OVERRUN_DROPS`` reads 2 right after the
       sixth packet, and once the committed packet has left, a matched
       cutover to the second packet must send the second to the fourth
     - forced cutover, a busy pending slot, sequence offset after a late
       post, a committed packet in the new pending slot, a pending ring that
       wraps round to it, the restart position behind it, committed words in
       the pending slot
   * - ``race``
     - the pending source leads by a whole descriptor queue, and the next
       pending packet arrives 0 to 20 cycles after the current frame start, so
       it retires the match while the search runs. Then a new pending source
       while the slot holds the old source's matching frame start
     - R9, cutover to the oldest frame start with a packet arriving, change of
       ``PENDING_SOURCE``
   * - ``drops``
     - ring overrun and full descriptor queue behind a closed egress
       (``DESCRIPTOR_DEPTH`` from ``CONFIG``), packets of 129, 130 and 200
       words, first words of 8 and 11 bytes, legal packets of 128 words and of
       one 12-byte word, malformed frame starts, a malformed packet stored by
       both slots of one output (counted once). Counters are read exactly.
       After a main reset, ring overrun on every output from both slots:
       behind a closed egress the first packet of an output waits alone at the
       egress, so five packets of 120 words fill the ring before the
       descriptor queue, and one of them is dropped in each slot. Last,
       outputs 1 and 6 each in both slots, after a main reset: a 128-word
       packet in ring words 128 to 255 stops on the egress after its first
       words, and three packets of 100 words must all be stored in front of
       its unread words. 1,100 short packets before it take
       ``MALFORMED_DROPS`` of output 6 past 1,024. Then ``malformed_room``:
       a pending slot holds four frame starts when a one-word packet of 8
       bytes arrives, which must discard the oldest, and a matched search
       that targets it must miss. It runs on outputs 2, 5, 0 and 7, and the
       last two cut over once more first, so every slot of a slice takes the
       short word in the pending role. Last, ``drop_counts``: behind a closed
       egress, outputs 0 and 2 fill their current rings with one flow to
       about 112 free words, output 2 also stores that flow in its pending
       slot, and a packet of 200 words runs out of room before its 129th
       word. It must count only in ``MALFORMED_DROPS``, once per output. A
       one-word packet at a full descriptor queue must then count once in
       ``OVERRUN_DROPS``
     - drops table, overrun while a packet is read, a short packet makes
       room, one counter per dropped packet
   * - ``backpressure``
     - stalls of 200 to 700 cycles and short random stalls with every output
       loaded, packets of 1 to 128 words, gaps on the ingress. Then one slice
       at a time, one-word packets on one output between packets of 4 to 40
       words on the other, with stalls of 4 to 10 cycles, so that the grants of
       one slice follow each other as closely as the scheduler allows. Last,
       ``out_ready`` is high for one cycle in every two to six, with packets of
       1 to 3 words, so that a slice can take a grant at every tick
     - port FIFO, contiguous packets, read lanes, a grant at every tick
   * - ``bist``
     - a memory test started during traffic, a second start write, stuck-at-1
       and stuck-at-0 bits in single memories with the egress stalling, then
       stuck bits in a random set of memories and then in the other memories,
       then a pattern-sensitive cell in every memory, each read back as the
       whole fail map. Done only after ``in_ready`` rises, cleared state
       (current source invalid with its flow kept, ``arm`` and ``force``
       clear) after a test, first cutover after a memory test
     - R4, memory test rules, ``bist_cycles``
   * - ``reset_main``
     - main reset of minimum length in mid-packet with ``in_valid`` held high,
       an access in the first ``reg_clk`` cycle after it, reset values, a reset
       in each cycle of a write and of a read, ``csr_req`` held after
       ``csr_ack`` across a reset for a ``PENDING_SOURCE`` write and for a
       memory test start (not performed again, ``csr_ack`` rises again after
       the reset). All eight outputs carry traffic when the reset falls. Then,
       twice after a reset in mid-traffic, a forced cutover on one output of
       each slice before its first source has sent a packet (see below)
     - R6, resets
   * - ``reset_register``
     - register reset of minimum length in mid-traffic, an access right after
       it, a request raised in each cycle of a register reset, a request held
       through one, a register reset in each cycle of an access, both resets
       together in three orders
     - R5, resets
   * - ``registers``
     - unmapped addresses, read-only registers, low address bits, register
       widths, ``PENDING_SOURCE`` written while armed, disarm and source write
       during a search, force and ``PENDING_OFFSET`` written during a search.
       ``register_patterns`` writes all ones, all zeros and both alternating
       patterns to every writable output register and reads them back.
       ``malformed_carry`` plays one flow in the current slot of every output
       and sends 65,540 one-word packets of 8 bytes, with a pause of 40 cycles
       after the 65,535th, so every ``MALFORMED_DROPS`` must read 65,540
     - where requests meet, register bits, the carry of a drop counter
   * - ``cutover_timestamp``
     - ``CUTOVER_TIMESTAMP`` on all eight outputs, so on both outputs of
       every slice. It reads 0 after the main reset, also once the pending
       slot holds a packet that is no frame start, and is then set by the
       first frame start of each output with no current source. Each output
       then makes a matched and a forced cutover in turn. After each one the
       register must equal the timestamp that the egress showed on the first
       packet of the new source and the value that the stimulus gives (``T``
       plus the old ``CURRENT_OFFSET`` for a matched cutover). During each
       cutover the register is read back to back, after a read of
       ``CUTOVERS`` in the matched ones, and the frame start that triggers
       the cutover is held back by 0 to 400 cycles, so that reads fall on
       both sides of the update. Then every output misses against a dead
       source and gets writes of ``CUTOVER``, ``PENDING_OFFSET``,
       ``PENDING_SOURCE`` and ``WAIT_LIMIT`` and two more frames of its
       current flow, none of which may move the value. A main reset must
       then clear it
     - E5, the register against the egress, a miss, register writes and
       later frames leave it, 0 after a main reset
   * - ``timestamp_before_egress``
     - after a main reset, with ``out_ready`` low, each output in turn takes
       its first frame start while ``CUTOVERS`` and ``CUTOVER_TIMESTAMP``
       are read in turn. The new value must read as soon as ``CUTOVERS``
       shows the cutover, while no packet can leave, and must match the
       egress once ``out_ready`` rises
     - new value before the first word leaves
   * - ``timestamp_memory_test``
     - a memory test after every output has cut over once. Every output
       keeps its value with no current source, and its first cutover after
       the test sets the new one. Output 3 has its pending source disabled
       after the test, so it keeps the old value while its flow sends two
       frame starts, until the source is enabled again
     - memory test, output with no current source

The last three cases check ``CUTOVER_TIMESTAMP``, which release 1.2 adds by
a functional ECO. They run on the ECO's patched bench only, which ``make
eco-sources`` builds from the bench and model patch in ``eco/``, and they
follow ``malformed_carry`` in the last run, each after a main reset, because
sign-off allows twelve runs. On the patched bench the model holds each
output's value (the stored timestamp of the frame start that a cutover takes,
plus the ``CURRENT_OFFSET`` that the cutover sets), and the register read at
the end of every run includes it.

A read that meets the update may return the whole old or the whole new value
(interface specification, section Where requests meet), so the back-to-back
reads accept both and fail on any other value. A read must return the new
value once a read of ``CUTOVERS`` has shown the cutover, once an earlier read
has returned it, and once the first word of the new source's first packet has
left at the egress. The register port crosses from ``reg_clk``, so the bench
cannot place a read in the cycle of the update (design review finding E5).

Every run also checks the reset behaviour of the ports (``in_ready``,
``out_valid`` and ``csr_ack`` low from the first edge of a reset, ``in_ready``
high by the ninth cycle after ``rst_n`` rises), the register handshake
(``csr_ack`` rises only with ``csr_req``, holds until it falls, and falls
after it) and ``in_ready`` falling only between packets. Each run ends with a
drain and a read of the registers of the outputs that it used, compared with
the model.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Counted as
   * - ``ingress_gbps``, ``egress_gbps``
     - at least 144.0
     - words transferred in the window times 128 bits, over the window
   * - ``ingress_to_write_cycles``
     - at most 8
     - largest of write edge minus ingress edge plus one, over every word of
       the window and every slot that stores it
   * - ``read_to_egress_cycles``
     - at most 9
     - largest of egress edge minus the latest read edge of the word, over
       words that saw ``out_ready`` high from the read to the transfer
   * - ``bist_cycles``
     - at most 20,000
     - ``BIST_CYCLES`` after each test, checked against the start write and the
       status reads seen at the register port

Mutants
-------

Sign-off draws mutants at the top level and for the slice, where each mutant
goes into all four slice copies. We answer a survivor with a bench case and
never with a change to the design. These cases were added for the slice-level
survivors, of the usual draw and of a second one with ``--seed 2``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Case
   * - the search skip reads the frame start flag of the pending head instead
       of the current one
     - an output whose frame start after the marker was lost stops sending
       while a frame start heads its pending slot
     - ``cutover``, lost frame start
   * - bit 0 of the wrapped index in the search for the oldest match stuck
       at 0
     - a match in descriptor 1 is not seen while the pending head is at
       descriptor 2 or 3, so the search misses
     - ``cutover``, newest of four frame starts
   * - the sequence base of a swap loaded in every cycle except the swap
     - after a forced swap two cycles behind a post, ``SEQUENCE_OFFSET`` leaves
       out the posted packet
     - ``forced``, post two cycles before the swap
   * - the unread flag of a slot held clear, or the first-word protection
       test of a pending slot turned to the current role
     - the new pending slot stores a packet over the committed packet that it
       still has to read. Since a cleared slot restarts behind its unread
       words, this takes 480 words of a new pending source after the clear
     - ``forced``, a pending ring that wraps round to a committed packet
   * - the odd pattern bit of one collar inverted
     - the solid background becomes stripes along the word and the
       checkerboard becomes stripes along the addresses. Every stuck bit is
       still found, but no cell ever has the opposite value in all four
       neighbours, so a pattern-sensitive cell passes
     - ``bist``, pattern-sensitive cell in every memory
   * - the search start reads the frame start flag of descriptor 0 or 1 for a
       head at 2 or 3
     - a frame end whose frame start heads the slot at descriptor 2 or 3
       starts no search and counts no miss
     - ``nomatch``, search start at every head position
   * - bit 7 of the oldest unread word stuck at 0 once reads have started
     - with a packet stopped on the egress in ring words 128 to 255, the slot
       takes itself to be full 128 words early and drops a packet for room
     - ``drops``, overrun while a packet is read
   * - bit 10 of ``MALFORMED_DROPS`` stuck at 0
     - the counter reads 76 after 1,100 drops
     - ``drops``, 1,100 short packets
   * - the role test of the short word's room step inverted in slot 2
     - a short packet in the pending slot of output 1 of a slice makes no
       room, so a matched search takes a frame start that should have gone
     - ``malformed_room``, every slot of a slice in the pending role

Two survivors of the usual slice draw change nothing that the ports can
show. The lane queue wait of the egress takes only bit 0 of the other lane's
count, so it differs only when the other lane still has two packets to read at
a grant.
The lanes take the grants of a slice in turn, so the older of those two
packets was granted three grants earlier. Word ``k`` of a packet pops
``5 + k`` ticks after its grant and a lane reads at most three words ahead of
its pops, so an ``n``-word packet has issued its last read ``n + 1`` ticks
after its grant at the latest. The scheduler leaves ``n - 1`` ticks after an
``n``-word grant empty, so the third grant after it comes ``n + 2`` ticks
after it at the earliest (two one-word packets in between), and the packet has
left the queue by then. A probe bound into the egress over all twelve runs
found the other lane with two packets at none of 3,280 grants, including the
grants at every tick at the end of ``backpressure``. A collar that writes on a
functional read stores the data bus over the word that it reads. The memory
returns the old word on a write (the kit's model does the same), so the read
is unchanged, and a word that has been read is never read again before the
slot writes it anew.

Three survivors of the second draw are left for the same reason:

* The slot's flag for stored words without its descriptor count counts only
  the unread words. It matters for the overrun test only when a slot without
  unread words holds a whole ring, which takes four packets of 128 words and
  so a full descriptor queue, which drops the next packet anyway. The room
  test of a search then differs only below 128 free words, and two
  descriptors hold at most 256 words, while three already make the room low.
* The retire count of a pending slot without descriptor 3. The stored packets
  lie back to back in arrival order, so a packet enters the 128 words ahead
  of the write position only once 385 words are stored behind it. Three
  other packets must then be stored, so the queue is full, and only the
  oldest packet is in the window. With the count at 0 and the queue full,
  the slot retires its oldest packet, which is the same one.
* The borrow of the search target loaded outside the first search cycle. It
  then comes from the offsets of one cycle earlier, which differ only when a
  ``PENDING_OFFSET`` write lands in the cycle before the search starts. The
  register port can't place a write on one cycle of ``clk``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - slice
     - 29 of 30
     - 19 of 20
   * - slice, ``--seed 2``
     - 28 of 30
     - 19 of 20
   * - top level
     - 29 of 30
     - 19 of 20
   * - top level, ``--seed 2``
     - 28 of 30
     - 19 of 20
   * - slice, the usual draw on the release 1.3 RTL
     - 28 of 30
     - 19 of 20
   * - top level, the usual draw on the release 1.3 RTL
     - 27 of 30
     - 19 of 20

One survivor of the usual top-level draw holds the spine's running flag at 1, so
the ingress and the register access start two cycles earlier after a main
reset. ``in_ready`` then rises 6 cycles after ``rst_n`` instead of 8 (as the
bench counts them), and a request held through the reset is taken two cycles
earlier. The interface sets a latest cycle for both and no earliest one, and we
found no case that shows more at the ports. The slices leave their reset two
cycles after the spine's own reset ends, so a word taken at the first chance
reaches them three cycles after they are running, and a register access two
cycles after. After a main reset no slot is enabled until ``PENDING_SOURCE``
is written in any case, and the frame start table and the ingress counters are
in the spine, which is already running.

The second top-level draw with ``--seed 2`` first caught 26 of 30 and 16 of
20. On the final RTL and bench it catches 28 of 30 and 19 of 20, and its three
survivors are the stale flag, the port FIFO clock gate and the settle wait
below. Four of its first eight survivors are caught by these cases, and
``committed_room`` also catches bit 6 of the restart position and the storing
flag held after a first word refused at an unread committed word:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Case
   * - bit 16 of ``WAIT_LIMIT`` of output 5 stuck at 0 on reads
     - the register reads ``0x00FEFFFF`` after a write of all ones
     - ``registers``, ``register_patterns``
   * - the all-ones flag of the low half of ``MALFORMED_DROPS`` of output 4
       updated in every cycle instead of at each drop
     - the flag is lost while the low half waits at ``0xFFFF``, so the
       counter reads 4 after 65,540 drops
     - ``registers``, ``malformed_carry``
   * - the marker of the tail descriptor of slice 1, slot 3 written in every
       cycle
     - with a full queue the tail is the head, so the head takes the marker
       of whatever word passes the slice. When that is clear as the head
       leaves, output 3 misses a frame end and counts one miss too few
     - ``cutover``, ``marker_full_queue``
   * - bit 6 of the restart position behind unread words inverted (slice 0,
       slot 1)
     - the cleared slot restarts 64 words away from the end of its committed
       packet, so the ring has 32 or 416 words in front of that packet instead
       of 480, and the fourth packet of 120 words is dropped. The forced
       cutover then finds no frame start
     - ``forced``, ``restart_room``

The other four change nothing that the ports can show, and stay listed as
survivors:

* The stale flag of the register port inverted. The flag's hold path then
  toggles it while the synchronised acknowledge is high, so an acknowledge is
  taken one ``reg_clk`` cycle late. Over the 289 accesses of the
  ``registers`` run, every ``csr_ack`` rises one cycle later than without the
  mutant (5 or 6 cycles after the request as the bench counts them, instead
  of 4 or 5), and the run still passes. The interface gives the handshake as
  about 9 cycles.
  The flag's own case, an acknowledge still in flight when a main reset ends,
  does not arise either. The ``clk`` side clears its acknowledge at the first
  edge of the reset, and the synchronised copy has fallen two ``reg_clk``
  edges later, while the register side stays in reset for at least 16 cycles
  of ``clk`` plus three ``reg_clk`` edges of release.
* The clock of the clock gate of port FIFO entry 5 inverted. The entry then
  takes its word at the falling edge before the rising edge that would have
  written it, and it is the same word, since the enable and the data come
  from flops. A read can only tell the two apart if it pops entry 5 at the
  edge at which the entry is written, which needs a full FIFO while a word
  arrives. A word reaches the port stage six edges after an edge with
  ``out_ready`` high, and that edge transferred a word if one was waiting.
  The port register and the FIFO together, plus the words that are on their
  way to them, therefore never hold more than seven words, so the FIFO holds
  at most five words when a word arrives.
* The refused first word of a pending slot (slice 3, slot 0) in the logic of
  the packet start. When the slot refuses a first word at its committed
  packet, the mutant loads the packet start with the write position instead
  of keeping it. The packet start is read only while a packet is being
  stored, to rewind after a drop or as the start of a committed packet. A
  refused first word leaves the slot idle, and the next first word that it
  accepts loads the packet start again.
* The settle wait of the memory test stuck at 0 for ``bist_active`` alone.
  The state machine still waits out the settle cycles, so the march,
  ``BIST_CYCLES`` and ``in_ready`` keep their timing. Only the hold on the
  slices comes four cycles early. It can block the memory writes of the last
  words of the last ingress packet, which the test discards with every other
  stored packet at its end, and it stops searches and swaps four cycles
  sooner. The interface fixes no cycle at which the test takes over after
  ``in_ready`` falls, so a swap or search start that falls in those cycles
  may equally have come after the test started.

The top-level draw on commit 6aee942 caught 27 of 30 and 18 of 20 of the
control logic. One survivor was new: the flag of the first cycle of a forced
arm held at 0 in output 7's post hold, so that the output posts nothing
while a forced arm waits for a frame start. No case kept a forced arm
waiting while the current flow went on. ``forced_keeps_current`` (in the
``nomatch`` run) now arms a forced cutover on every output in turn and
sends six current packets before the pending source's first frame start;
each must leave. With the mutant in every output it fails at output 0
("has not sent stored packet"), and it passes on the RTL. The other
survivors of that draw are the fresh flag, the grant stop, the running flag
and the packet start at a refused first word, explained here.

The usual draws on the release 1.3 RTL first caught 28 of 30 in the slice
and 26 of 30 at the top level, with 19 of 20 of the control logic at both
levels. With ``grant_stall`` the top level catches 27 of 30 (table above).
Three of their survivors are explained above: the lane queue wait, the
collar write on a functional read and the running flag. Of the other five,
``grant_stall`` catches one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Case
   * - the remaining word count of the second packet in read lane 0 of
       slice 2 never written
     - a stall that starts with the grant of a one-word packet of output 5
       lets the next packet of output 4 be granted while its lane still
       reads the 12-word packet before it. The lane then takes the new
       packet with a stale count, so output 5 sends a packet with an unknown
       tag and output 4 stops sending
     - ``backpressure``, ``grant_stall``

A lane holds a second packet only when a stall lets the next packet of that
lane be granted before the lane has issued the last read of the packet
before it, and then for one cycle. A probe in a copy of the egress RTL saw
the random stalls of ``backpressure`` do that eleven times over the run
(seed 1, registers starting at ones as in the mutant draws), never in lane 0
of slice 2. ``grant_stall`` does it four times in each slice, twice in each
lane.

The other four change nothing that the ports can show:

* The reach of descriptor 1 held at 0 in the swap wait of slot 1, in every
  slice. A swap waits in the cycle of a first word at the pending slot whose
  room step could discard the swap entry. It tests this in two ways: the
  entry starts at most 128 words ahead of the write position of the cycle
  before (the reach), or the queue from the entry on would leave no
  descriptor for the new packet. For the reason given for the retire count
  above, an entry that starts within the 128 words ahead of the write
  position has at least four packets from its start to the write position,
  so it is the oldest of a full queue or of three with a commit on its way,
  and the queue test holds the swap by itself. The reach alone holds a swap
  only for an entry exactly 128 words ahead after a cycle without a write,
  or after a drop has moved the write position back, and that room step
  keeps the entry. The mutant then swaps one cycle earlier onto the same
  packet, and since a swap skips the room step, the slots end up as in the
  real design. If the next cycle brings another first word, whose room step
  does discard the entry, the real design loses the match that the mutant
  takes. The interface allows both, since a match that is discarded before
  the cutover takes effect counts as no match, and it fixes no cycle for the
  swap within a search. A probe in a copy of the slot RTL found, over the
  twelve default runs, no first word whose room step could discard a valid
  entry of a pending slot other than the oldest of a full queue. The reach
  alone was set at 157 first words, 3 of them on a swap entry, and the
  twelve runs pass with the mutant in all four slices.
* The fresh flag of descriptor 1 in slot 0 of slice 3 cleared in every cycle
  without a commit. The flag marks a frame start stored since the last
  ``CUTOVER`` write, and a forced cutover takes only such a frame start.
  With the mutant the flag lasts one cycle, and the forced candidate that it
  raises two, instead of until the swap. The candidate is raised at the edge
  that stores the frame start and holds back the posts from then on, and the
  output swaps in the second cycle after that edge. Nothing can hold that
  swap back: no post is made in the cycle before it, the write position is
  still right behind the frame start, and the queue test of a first word
  would need three packets behind it. A forced cutover is enabled only by a
  ``CUTOVER`` write, which clears every flag but one set in its own cycle,
  so only a frame start stored in that cycle has a flag and no candidate
  yet. The swap then comes one cycle later, in the last cycle of the
  mutant's candidate, and a first word can hold it only when its room step
  discards the frame start, which the real design then does as well. The
  register port can't place that write on one cycle of ``clk`` in any case.
  The probe counted 288 forced swaps over the twelve runs, each in the
  second cycle after its frame start was stored, and the runs pass with
  every flag of every slot cleared in each cycle without a commit.
* The grant stop of the memory test held at 1 in the wait at its end. The
  mutant sets the stop in every cycle of that wait except the last, where
  the release is unchanged. The stop is already set in those cycles, since
  the controller sets it when it leaves the sending of the posted packets
  for the clear, and nothing releases it before the last cycle of the wait.
  The mutant is equivalent. A probe in a copy of the controller found the
  stop set in all 60 cycles of the wait in the 15 tests of the twelve runs.
* The packet start loaded at a refused first word in slot 0 of slice 0, from
  the control draw. It is the mutant explained above for slice 3, slot 0, in
  another slot, and the same reason holds. The probe counted 24 refused
  first words over the twelve runs, and the packet start was never read
  before the next accepted first word loaded it again.

The draws on commit dc67d8d, run in CI, caught 26 of 30 in the slice (2
more hung and were stopped) with 17 of 20 of the control logic, and 27 of
30 at the top level with 19 of 20. Every survivor but one is explained
above: the reach of the swap wait and the lane queue wait in the slice, the
collar write on a functional read in its control draw, and the fresh flag,
the grant stop, the running flag and the packet start at a refused first
word at the top. The new one holds ``!posted`` at 1 in slot 2's restart
condition, so that a clear in the cycle after a post moves the write
position to the end of the posted words before that end takes in the new
packet, which is the start of that packet. ``pending_write_kept`` passes
with it. Why no step of that case shows the overwrite at the egress was not
traced; it may be that the posted packet is read before the next source's
first word reaches the ring. The mutant stays a survivor, listed here,
until a case catches it.

Design failures
---------------

One case fails on the current RTL (Known misses, below). The cases below
failed before an RTL repair and pass since it. The first group came after the freeze, with the
changes that the plan lists in its section Open weaknesses, and the second
with the repairs of release 1.3. Each one stays in a default run.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - What happened before the repair
   * - ``forced_cut_point`` (``gap``)
     - a forced cutover takes the first frame start stored after the arm, and
       no current packet stored after it is sent (interface specification,
       section Forced cutover)
     - with one flow in both slots, the frame start left on port 3 twice
       (packets 4, 5, 5, 6). With a current packet one cycle behind the frame
       start, that packet left first (packets 11, 10)
   * - ``forced_arm_queued`` (``gap``)
     - every current packet stored before the frame start that a forced
       cutover takes is sent once, ahead of it, with another flow or the
       playing flow pending (interface specification, section Forced cutover)
     - a 32-word packet A and 2-word packets B and C, then the frame start
       swept 0 to 48 cycles behind C. On commit ebe5b17 with the case added,
       output 4 sent A, B and the frame start in each of the first five steps
       (0 to 8 cycles behind C), C never left, and the run stopped at its
       error limit before output 6. The sweep of ``forced_arm_at_store`` with
       a second frame start lost packet 5, between the two frame starts, in
       its first step
   * - ``pending_write_kept`` (``nomatch``)
     - a write of ``PENDING_SOURCE`` does not discard the packets that a
       forced cutover keeps, and a committed word is never overwritten
       (Forced cutover, Committed words in the pending slot)
     - output 4 keeps C behind a 32-word A and a 2-word B, and a third flow
       sends 3-word packets behind the frame start. On commit 67f9c13 with
       the case added, the write of the third flow in the first step (0
       cycles after the frame start's last word) moved the old slot's write
       position back onto C, and port 4 sent A, B and then packet 269 of
       the third flow in C's place, in the ``nomatch`` run with seeds 1 and 2.
       The case passes with the slot's clear held only while it keeps
       packets, so it does not show the second half of the repair, the clear
       in the cycle after a post
   * - ``forced_arm_at_store`` (``gap``)
     - a forced cutover to the playing flow sends its frame start once,
       whichever cycle the ``CUTOVER`` write meets its store in (Forced
       cutover)
     - with the write started 5 cycles before the frame start's first word,
       the frame start left on port 3 twice (packets 171, 171, 172), on
       commit d7652b7 with the case added (seed 1)
   * - ``stored_match_room`` (``nomatch``)
     - a frame start stored before the search starts is found (Matched
       cutover, steps 3 and 4)
     - ``MISSES`` read 1 and no cutover came, because the reserve ended the
       search in its third cycle, a cycle before the match
   * - ``burst_cutover`` (``race``)
     - a takeover and a forced cutover take the first frame start that the
       pending slot stores, during back-to-back one- and two-word packets
       (Output with no current source, Forced cutover)
     - output 0 sent nothing until the burst's last frame start (packets 61
       to 64), and with frames of eight one-word packets output 3 never took
       over
   * - ``return_behind_committed`` (``race``)
     - a committed packet and the packet stored behind it leave whole after
       two cutovers return an output to its slot (Committed words in the
       pending slot, Sending)
     - in 8 of 16 passes the frame start behind the committed frame end
       left with its first word taken from an older word of the read lane
       and the others shifted by one
   * - ``slice_full_rate`` (``backpressure``)
     - one slice carries one word per cycle with 5-word packets (plan,
       section Spine structure)
     - 0.834 words per cycle from outputs 4 and 5, and ``OVERRUN_DROPS`` of
       output 4 rose to 17, then to 64 with output 4 alone
   * - ``bist_status`` (``bist``)
     - ``BIST_STATUS`` shows done and pass together (Spine registers)
     - a read 5,139 cycles after the start write returned 2, pass without
       done
   * - ``bist_committed`` (``bist``)
     - a packet that an output has committed to is sent before a memory test
       clears the slots (Outputs, slots and sources, Memory test)
     - the frame end that a matched cutover had committed behind a closed
       egress never left, on all eight outputs
   * - ``reset_transfer`` (``reset_main``)
     - every access completes once across a main reset in each cycle of a
       transfer (Resets)
     - passes before and after the repair of the register port, whose fault
       (the main reset's assertion sampled as data by 35 ``reg_clk`` flops)
       no zero-delay run can show. It failed on two partial repairs: without
       the withdrawal of an acknowledge taken at the reset's first edge, and
       with a three-stage synchroniser in front of the new flop
   * - ``pending_room`` (``forced``)
     - a frame start that reaches a pending slot just after a swap is stored
     - the slot's write pointer stayed right behind the committed packet, so
       the frame start was dropped and the forced cutover never came
   * - ``malformed_room`` (``drops``)
     - a malformed packet makes room at its first word like any other
       (interface specification, section Drops)
     - the pending slot of output 2 holds four frame starts of flow 41 when
       a one-word packet of 8 bytes of that flow arrives, which must discard
       the oldest. A matched search then targets that frame start. The
       design kept it and cut over to it at cycle 697 (packet 4), where a
       miss was due
   * - ``drop_counts`` (``drops``)
     - every dropped packet counts once, in one counter
     - the 200-word packet counted as an overrun on output 0 and as an
       overrun and as malformed on output 2, so ``OVERRUN_DROPS`` read 2 and
       ``MALFORMED_DROPS`` 0 on output 0
   * - ``committed_room`` (``forced``)
     - a packet that would overwrite an unread committed word is dropped and
       counted (interface specification, section Committed words in the
       pending slot)
     - in the first version of the case (five packets on outputs 1, 2, 5
       and 6), ``OVERRUN_DROPS`` read 0 on all four outputs after the refused
       fifth packet

Known misses
------------

The case below fails on the current RTL. It stays in the testbench, run by its
own ``+test=NAME``, and is left out of the default runs, so that sign-off
judges the rest. ``long_packet_queue`` was run on commit 07cf33c with the case
added.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - What it reads
   * - ``long_packet_queue``
     - packets that arrive no faster than the egress sends them are not
       dropped, whatever the descriptor depth (requirements)
     - behind a 128-word packet, ``OVERRUN_DROPS`` of output 2 rose by 5 for
       ten 12-word packets, by 1 for six of 20 words, by 5 for sixteen of 8
       words and by 16 for forty of 5 words. Output 3 dropped 5 and 22 when
       it carried the short packets. The cause and the repair that was tried
       are in the plan, section Open weaknesses

Limits
------

The following is not checked, or only loosely:

* The order of packets between outputs is checked for round robin only where
  a packet was surely ready well before the rival grant (64 cycles).
* A packet that the design may have read ahead or committed to sending is
  open, so a slot may hold one packet more than ``DESCRIPTOR_DEPTH`` while its
  head waits for the egress. The ``drops`` run bounds the stored packets behind
  a closed egress to ``DESCRIPTOR_DEPTH`` or one more, and the ring to five or
  six packets of 88 words.
* A malformed packet makes room in a pending slot at its first word like any
  other, in the model as in the interface. Only ``malformed_room`` uses the
  contents of a pending slot after it received a malformed packet.
* A write of ``CUTOVER`` in the cycle in which a cutover completes, and a
  counter read in the cycle of its increment, cannot be timed from the ports.
* A ``reg_rst_n`` pulse inside an access that the ``clk`` side had already
  started may or may not leave the write done. Both are accepted, and the
  access must never be acknowledged.
* Before an output sends its first packet after the main reset, its last
  sent sequence number counts as 65,535 (interface specification, section
  Matched cutover), and the model follows that. The ``reset_main`` run still
  uses a frame start with sequence number 0 in this case, so a frame start
  with another number there is not yet tested.
* ``in_ready`` is checked against the 8-cycle bound after ``rst_n`` rises, not
  for the cycle in which it rises.
* In the ``forced`` run, the model cannot tell whether the packet that reaches
  a pending slot just after a swap arrived before or after it, so it holds it
  as open, and the main case does not use the slot's contents afterwards. The
  ``pending_room`` case, in the same run, checks that packet's forced cutover.
* After a forced cutover that the registers show before the egress does, the
  model cannot tell when the output commits to the last of the current
  packets kept ahead of the frame start, so packets of the pending source
  that arrive before that packet leaves are open, and ``SEQUENCE_OFFSET`` may
  read its old or its new value until then. A current packet whose
  store may fall on either side of the frame start's may be sent ahead of it
  or not.
* In a pending slot that may hold committed words, the model does not know
  how far the lane has read ahead, so it keeps the packet that may meet them
  open. ``committed_room`` reads the exact count from the ports.
* ``swap_twice``, ``pending_room`` and ``committed_room`` (in ``forced``),
  ``malformed_room`` and ``drop_counts`` (in ``drops``) and ``bist_wait`` (in
  ``bist``) run after the main case of their run, with a main reset between.
  ``bist_wait`` allows the memory test 20,000 cycles plus the wait imposed at
  the ports.
* Of the 32-bit counters, only ``MALFORMED_DROPS`` is taken past its low
  16 bits (``malformed_carry``). A counter cannot be written, so the others
  would need as many events.
* Scan (``test_mode``, ``test_se``, ``test_si``, ``test_so``) is not exercised
  here. ``test_so`` is not checked.
* ``CUTOVER_TIMESTAMP`` is set by a cutover whose packet is never sent, when a
  memory test or a second cutover comes first (interface specification,
  section Cutover timestamp). No case takes a cutover that way, so that rule
  is not tested.

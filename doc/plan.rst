Talc-FAS plan
=============

Talc-FAS is the frame-accurate flow switcher of the broadcast IP media
switch. One instance takes the classified source stream at one 128-bit word
per cycle, buffers four flows in each of four slices and sends eight
switchable outputs back out on one merged 128-bit egress stream. It runs at
1.125 GHz (888 ps) in ASAP7, at SS, 0.63 V and 100 C, with memory BIST and
scan. What is seen at the ports and registers is specified in the interface
document. This page covers the structure, the timing at the slice boundary,
the floorplan, the clocks and the power grid.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top level
     - ``talc_fas``: the spine logic (``talc_spine``) and four slices
   * - hardened partition
     - ``talc_slice``, instances ``u_slice0`` (south-east), ``u_slice1``
       (north-east), ``u_slice2`` (south-west, mirrored), ``u_slice3``
       (north-west, mirrored)
   * - clocks
     - ``clk`` 888 ps, ``reg_clk`` 4 ns, both 10 ns in scan shift
   * - modes
     - ``func``, ``scan_shift``, ``mbist``
   * - resets
     - ``rst_n`` (main), ``reg_rst_n`` (register port)
   * - memories
     - ``u_memory0`` to ``u_memory7`` in each slice, memory ``m`` is bank
       ``m % 2`` of slot ``m / 2``, each a ``talc_sram`` around
       ``fakeram_256x128`` (instance ``u_macro``)

Every functional flop has a synchronous reset, because the ASAP7 scan flops
have none. Only the reset synchronisers assert asynchronously, and they stay
out of the scan chains.

Slice structure
---------------

Slots ``0`` and ``1`` belong to output 0 and slots ``2`` and ``3`` to output
1. Which slot of a pair is current is a bit of the output. Each slot has a
512-word ring over its two memories: word address bit 0 is the bank, bits 8 to
1 the row. A slot's descriptor queue holds ``DESCRIPTOR_DEPTH`` entries of
start address (9 bits), length less one (7 bits), bytes in the last word less
one (4 bits), timestamp (32), sequence number (16), marker and frame start.
The descriptor is committed at the last word.

A free-running phase bit gives bank ``p`` of every slot to writes in cycles of
phase ``p`` and to reads in the other cycles. An ingress word whose bank does
not match the phase waits one cycle in a delay register. Consecutive words of
a packet alternate banks, so a burst keeps its alignment once taken.

The egress side has two read lanes. Consecutive packets of a slice take
alternate lanes, so the first word of one packet and the last word of the one
before can be read in the same cycle from different memories. Each lane has
its own 8-way read mux, split into a pair mux beside each memory pair and a
4-way mux in the logic strip, and its own read data register. A lane reads a
word up to two cycles ahead of the cycle in which it is sent and holds it in a
two-word buffer. The buffer absorbs both a bank-phase wait and a hold of any
length.

The cutover search compares the 32-bit target with every descriptor of the
pending slot in parallel, over a registered pipeline of several cycles. It is
not on the latency path. The matched entry is checked again in the cycle of
the swap, and an entry that was discarded meanwhile counts as no match.

Spine structure
---------------

The spine registers the ingress port, extracts marker, timestamp and sequence
number, and looks the flow up in a 256-entry frame start table (one flop per
flow). It broadcasts the word and its header fields through one register per
slice row. On the way back, it merges the four slices' egress words in one
register per row and a final merge into the port register, with a port FIFO
for back-pressure. The egress scheduler grants slice requests one at a time in
round robin. The register bus and the BIST bus also pass through the row
registers in both directions. The register port, the BIST controller and the
test pins are at the north end.

The port FIFO is sized from the hold round trip. When ``out_ready`` is
sampled low at edge X, the scheduler's hold register sets at X, the row
registers show the hold at X+1 and the slices sample it at X+2, so the last
pop is at X+1. A pop at edge P reaches the slice pins after P+2, the row merge
at P+3 and the port stage at P+4. The six pops from X-4 to X+1 therefore
arrive while the port register is full, and the FIFO has six entries of 148
bits (888 flops, against the first estimate of about 1,800). A slice cannot be
granted again within 5 cycles of a grant, because of the request round trip,
so one word per cycle needs all four slices loaded with packets of at least 2
words, or at least 5 words from a single slice.

Slice ports and timing
----------------------

Every slice input and output is registered inside the slice. The paths from a
spine register to a slice pin, and from a slice pin to a spine register, are
the same length in all four placed contexts, so one budget set serves all
slices. Each side gets 40% of the period (355 ps) and the rest is wire.
Every slice input except ``clk`` and the two test pins held by case analysis
drives one buffer beside its pin, so the pin's load in the slice's timing view
is that buffer alone. Without it, an input whose first cell stood far inside
left a long wire behind the pin (2.1 kOhm behind ``bist_addr[5]`` in
``make signoff 3``), which the view counted twice: as a lumped load on the top's
driver and as delay from an ideal source inside the slice. The top then read
that pin's hold check 41 ps better than flat timing did.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Count
   * - clock, reset
     - ``clk``, ``rst_n``
     - 2 in
   * - source broadcast
     - ``source_valid``, ``source_sop``, ``source_last``,
       ``source_data[127:0]``, ``source_keep[15:0]``, ``source_flow[7:0]``,
       ``source_frame_start``, ``source_marker``, ``source_timestamp[31:0]``,
       ``source_sequence[15:0]``
     - 205 in
   * - egress
     - ``egress_request``, ``egress_request_output``,
       ``egress_request_words[6:0]``, ``egress_valid``, ``egress_last``,
       ``egress_data[127:0]``, ``egress_keep[15:0]``, ``egress_output`` out;
       ``egress_grant``, ``egress_hold`` in
     - 156 out, 2 in
   * - register bus
     - ``regbus_req``, ``regbus_write``, ``regbus_addr[7:0]``,
       ``regbus_wdata[31:0]`` in; ``regbus_ack``, ``regbus_rdata[31:0]`` out
     - 42 in, 33 out
   * - BIST
     - ``bist_active``, ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``,
       ``bist_pattern[1:0]``, ``bist_check``, ``bist_clear`` in;
       ``bist_fail[7:0]`` out
     - 15 in, 8 out
   * - test
     - ``test_mode``, ``test_se``, ``test_si[9:0]`` in; ``test_so[9:0]`` out
     - 12 in, 10 out

Reset
^^^^^

``rst_n`` at the slice is synchronous to ``clk`` and comes from the spine's
reset pipeline. It is held low for at least 8 cycles.

Source broadcast
^^^^^^^^^^^^^^^^

``source_valid`` marks a word. ``source_sop`` marks the first word of a packet
and ``source_last`` the last. ``source_flow`` and ``source_keep`` are valid on
every word. ``source_frame_start``, ``source_marker``, ``source_timestamp`` and
``source_sequence`` are valid with ``source_sop`` and are only sampled then.
The spine never sends a word with ``source_valid`` while ``bist_active`` is
high.

Egress request and grant
^^^^^^^^^^^^^^^^^^^^^^^^

A slice posts one packet at a time: ``egress_request`` high, with the output in
``egress_request_output`` and the length less one in ``egress_request_words``,
all held until the grant. ``egress_grant`` is a one-cycle pulse. After the edge
at which the slice samples ``egress_grant`` high, its request pins show either
no request or its next packet from the following edge on. The spine
grants a slice only while it sees that slice's request, and never grants the
same slice again before it has seen the request pins change after the grant.

An edge at which the slice samples ``egress_hold`` low is a *tick*. The spine
drives ``egress_grant`` high only in cycles in which it drives
``egress_hold`` low, so a grant is always sampled at a tick. Word ``k`` of a
packet whose grant was sampled at tick 0 is popped at tick ``L + k``, where
``L`` is a constant of the slice, and appears on the egress pins after the
second edge following its pop edge, whatever ``egress_hold`` does meanwhile.
No word is popped at an edge where ``egress_hold`` is sampled high.

The spine spaces grants: after granting an ``n``-word packet at one of its
ticks, it grants nothing for the next ``n - 1`` of its ticks. The words of all
slices then meet the merge in grant order, one per tick, and never collide.
``egress_valid`` of a slice is high only with a word of a granted packet,
``egress_last`` marks the packet's last word, and ``egress_output`` names the
output. ``egress_keep`` is all ones except on the last word. All egress data pins are
zero while ``egress_valid`` is low, so the spine merges the slices with an OR.
While the slice samples ``bist_active`` high it posts no request, and the spine
grants none.

Register bus
^^^^^^^^^^^^

``regbus_req`` is a one-cycle strobe with ``regbus_write``, ``regbus_addr``
(the word offset within the slice's window, byte offset bits 9 to 2) and
``regbus_wdata``. The slice answers every strobe with exactly one one-cycle
``regbus_ack`` within 4 cycles after sampling it, with ``regbus_rdata`` valid
in the same cycle after a read. The spine keeps at most one access
outstanding. Offsets from ``0x400`` in a slice window are decoded as unmapped
by the spine and never reach the slice.

BIST bus
^^^^^^^^

``bist_active`` is high for the whole test, from before ``bist_clear`` until
after the last compare has been recorded. While it is high the collars drive
the memories from the bus and functional accesses are blocked. Before the
test it is also raised for five cycles once the egress has stopped granting,
so that the slices stop posting and clear their stored packets. The packets
already posted are then granted and sent before it rises for the test.
``bist_clear`` is a one-cycle pulse that clears the sticky fail flags.
Each cycle with ``bist_valid`` high is one operation on all eight memories at
``bist_addr``: a write when ``bist_write`` is high, otherwise a read, which is
compared with the expected word when ``bist_check`` is high. Bit ``j`` of the
written and expected word is
``bist_pattern[0] ^ (bist_pattern[1] & (j[0] ^ bist_addr[0]))``, so pattern
``00`` and ``01`` are solid backgrounds and ``10`` and ``11`` checkerboards.
``bist_fail[m]`` is the sticky flag of memory ``m`` and reflects every checked
read within 6 edges after the slice sampled it. When the slice samples
``bist_active`` falling, it clears its stored packets, searches, current
sources, ``arm`` and ``force``, and keeps the rest of its configuration.

Latency budgets
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Path
     - Spine
     - Slice
     - Total, bound
   * - ingress to memory write
     - port edge (1), header and lookup (2), row register (3)
     - input register (4), match and address (5), bank delay (6), write at
       edge 6 or 7
     - 7, bound 8
   * - memory read to egress
     - row merge (+1 after the slice pin), port register (+2), transfer (+3)
     - read data register (+1), lane buffer (up to +3), rewrite, output
       register, at most 5 edges from read to the slice pin
     - at most 8, bound 9

The ingress figure counts both the accepting edge and the writing edge.

Sizing
------

The requirements estimated about 106,000 cells as placed, 23,000 in each
slice and 14,000 in the spine. The design as placed has 154,858 cells, 34,653
in each slice and 16,246 at the top (outline check of ``make signoff 5``),
with ``DESCRIPTOR_DEPTH`` at 4, the smallest depth that the requirements
allow. The revised estimate is therefore about 155,000 cells,
46% above the first one. The slice is 51% over its 23,000 and carries 95% of
the excess, while the spine is 16% over its 14,000. The synthesised counts
below are those of ``make signoff 5`` too.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements
     - Synthesised
     - Placed and routed
     - Growth after synthesis
   * - slice, each of four
     - 23,000
     - 31,258
     - 34,653
     - 11%
   * - spine
     - 14,000
     - 12,009
     - 16,246
     - 35%
   * - both levels
     - 106,000
     - 137,041
     - 154,858
     - 13%

Depth
^^^^^

The descriptor depth is the main area lever. The slice was synthesised at four
depths with the flow's synthesis settings (ORFS, slow corner, the eight macros
counted as cells), on the RTL of the commit that set the depth:

.. list-table::
   :header-rows: 1

   * - ``DESCRIPTOR_DEPTH``
     - Cells
     - Cell area incl. macros (um\ :sup:`2`)
   * - 4
     - 31,238
     - 14,901
   * - 6
     - 37,640
     - 15,686
   * - 8
     - 39,997
     - 15,980
   * - 16
     - 57,477
     - 18,121

Depth 4 comes nearest to the estimate, so the package sets it. At depth 4 the
pending slot holds up to three packets while a packet is being stored, which
is about 11 us of a 3 Gb/s flow with 1,400-byte packets.

By unit
^^^^^^^

To see where the cells go, ``make doc-sizing`` synthesises both levels again
with the flow's settings but every module kept (``SYNTH_HIERARCHICAL``), and
adds up each unit's modules with their Liberty areas. Scan is counted as the
area that the flow's scan insertion adds when it swaps every plain flop for
the ``SDFH`` flop of the same drive and Vt. Its cell count does not change.
Kept module boundaries stop some optimisation, so the slice comes out 2,759
cells (9%) larger than in the flow's flat synthesis. The shares are the thing
to read, not the absolute counts. The spine is synthesised with its
hierarchy in the flow as well, so its figures match.

.. include:: sizing_table.inc

The search has no module of its own. Its 32-bit compares against every
descriptor sit in the slots, and its wait counter and control in the output
controllers, so both rows carry part of it. In the same way the frame start
table is part of the ingress row, where it takes 256 of the 571 flops (one
for each flow) with their read and write decode.

Where the estimate was short
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slice holds 4,883 flops after synthesis, against a first estimate of
about 3,700 at depth 8, although it runs at depth 4. Most of the extra flops
and the logic around them are in three parts:

* The egress (9,785 cells, 1,604 flops) has two read lanes, each with a read
  data register and a two-word buffer, and the pop schedule and header
  rewrite. The bank phase and the 9-cycle read bound need them.
* Each output controller has five counters of up to 32 bits (the search
  wait, ``CUTOVERS``, ``MISSES``, ``OVERRUN_DROPS`` and ``MALFORMED_DROPS``)
  beside its offsets and search control, 5,886 cells for the two.
* The boundary (5,132 cells, 682 flops) registers every slice pin, and the
  write path keeps a second stage and the bank delay register for the
  128-bit word.

Placement adds 12% to the slice and 36% to the spine. The last table shows
what was added: in the slice mostly repair buffers (3,956) and hold buffers
(1,996), at the top mostly hold buffers (3,743). Repair also resizes and
removes some of the synthesised cells, so fewer of them are left. The spine's
own logic stays under its estimate, and its port FIFO has 897 flops rather
than the 1,800 first planned.

The placed counts include buffers that repair chose on paths timed with the
typical-only memory view, so that part of them is an estimate. The
hierarchical synthesis was not placed. Nothing in the design was changed for
these tables.

Hold buffers
^^^^^^^^^^^^

In ``make signoff 5`` hold repair at FF left 1,996 buffers in each slice and
3,743 at the top, 11,727 over both levels or 7.6% of the 154,858 cells as
placed. The clock tree stage places most of them (1,741 in the slice, 3,390 at
the top). The slice's global route adds 255 and the top's ECO rounds 354, less
one that its global route removes. ``repair_timing -hold`` names every buffer
``hold<N>``, so we count them in the final databases. The stage logs are no
guide here, because the top's clock tree log reports 178 inserted (RSZ-0032)
where its database holds 3,390. ``make doc-hold-buffers`` follows each buffer
forward through logic to the register, memory or slice pins that it feeds, and
back through buffers and inverters to the flop or pin that drives it. It
generated this table from the final databases of ``make signoff 5``:

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - Slice (each)
     - Top (spine)
   * - scan
     - chain links, QN to the next flop's SI
     - 1,038
     - 2,486
   * - scan
     - test_si pins to the first flop of a chain
     - 3
     - 19
   * - scan
     - scan enable (test_se)
     - 0
     - 16
   * - scan and register
     - a chain link and a register path on one net
     - 5
     - 74
   * - broadcast
     - source broadcast into the slice's input registers
     - 852
     - 0
   * - broadcast
     - spine registers to the slice pins
     - 0
     - 0
   * - slice inputs
     - register bus into the slice's input registers
     - 72
     - 0
   * - slice inputs
     - BIST bus into the slice's input registers
     - 15
     - 0
   * - slice inputs
     - egress grant and hold, reset
     - 6
     - 0
   * - top inputs
     - ingress port to the port registers
     - 0
     - 870
   * - top inputs
     - register port to its request registers
     - 0
     - 48
   * - register
     - port FIFO to the egress port register
     - 0
     - 227
   * - register
     - other register paths
     - 5
     - 3
   * - memory
     - memory inputs
     - 0
     - 0
   * - 
     - total
     - 1,996
     - 3,743

Scan paths take more than half of them (6,779 with the shared ones). A chain
link has no logic, since the QN of one flop drives the SI of the next, so its
delay is the clock-to-QN (about 36 ps at FF) and a short wire. Sign-off takes
the launch clock 5% early and the capture clock 5% late over the part of the
tree that the two flops do not share, and adds 8 ps of uncertainty and the SI
hold time. Once the two flops hang on different leaf buffers, that is often
more than the link covers, and the stitch by location does not avoid it. In the
slice 888 of the 976 buffered links join two leaves, while only 88 of the 3,245
links within one leaf needed a buffer. At the top 2,333 of the 3,018 links
cross leaves and 1,851 of those are buffered, so the spine needs more than
twice the slice's scan buffers with fewer flops. The slice's worst hold path in
sign-off is such a link, from ``u_egress.store_read[0][1]`` to the SI of
``gen_slot[1].u_slot.unread_words[8]``, clocked at 174.1 and 217.3 ps, with one
buffer of 17.4 ps and +4.2 ps of slack.

The broadcast buffers sit inside the slices. Every slice input has a minimum
outside delay of 0 ps, counted from a register at the slice's mean clock
arrival (``word_data[58]``), so its hold check is met by the slice alone. For
``source_data[91]`` at FF the reference clock arrives at 178.5 ps (early) and
the input register's at 196.3 ps (late). With 8 ps of uncertainty and 6.4 ps of
hold time the path needs 32.2 ps, and the pin and its input buffer give about
15 ps. Three hold buffers, placed for the repair stages' 15 ps margin, bring it
to +25.3 ps. Of the 205 source pins 204 carry 2 to 5 buffers, and four slices
carry 3,780 buffers on their inputs in all. At the top no hold buffer sits
between the spine's row registers and the slice pins. The top sees the slices'
buffers through their timing views, and its closest functional slice pin,
``u_slice0/source_keep[15]``, has 53.5 ps of hold slack at FF. The ingress
broadcast inside the spine, from the header stage to the row registers, has one
buffer of its own and four shared with chain links.

The top's input ports have the same 0 ps minimum, counted from the spine's mean
arrival, and the port registers sit later in the tree. For ``in_data[21]`` the
reference (``u_egress/out_data[62]``) is at 263.7 ps (early) and the port
register at 317.5 ps (late). Five hold buffers of about 12 ps sit around the
pin's input buffer, and the path keeps +5.1 ps, the top's worst hold. Each of
the 154 ingress pins carries 2 to 6 buffers. The test_si and test_se pins have
the same 0 ps minimum, and 35 buffers at the top sit behind them. The port
FIFO's registers are clocked through clock gates and reach their clock 16 ps
before the egress port register that they feed through the read mux (267.2
against 283.4 ps on average at FF). That early launch costs 227 buffers, and 68
of the 74 shared with chain links sit on the FIFO's outputs as well.

No hold buffer sits on a memory pin. The closest, ``wd_in[1]`` of
``u_memory3``, has 20.1 ps of hold slack at FF without one, an estimate on the
typical-only memory view. The other register paths are the write path's second
stage (four) and the slot's delayed write address (one) in the slice, and at
the top the ingress broadcast register, the BIST address counter and the
ingress valid register (one each).

Floorplan
---------

The die is a rectangle about 1.5 times as wide as it is tall. The spine runs
up the centre, with two slices on each side. The west slices are mirrored
(MY), so every slice's single pin edge faces the spine, and the pin order from
south to north is the same in all four. Ingress, egress, ``clk`` and ``rst_n``
enter at the spine's south end, next to the fabric tiles that share the clock
root. ``reg_clk``, ``reg_rst_n``, the register port and the test pins use the
north edge.

Slice outline
^^^^^^^^^^^^^

Slice utilization counts standard cells (without fill, tap or decap) and
macros, by their LEF footprint, over the slice core. The target is 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - macros
     - 11,236 um\ :sup:`2`
     - 8 x 16.72 x 84 um
   * - core, first estimate
     - 208 x 146 um, 30,368 um\ :sup:`2`
     - width: 12 um pin channel, four pairs of 16.72 + 12 + 16.72 um, gaps
       between pairs and edges. Height: 84 um macro row and a 56 um logic
       strip, plus margins
   * - room for cells at 52%
     - 4,555 um\ :sup:`2`
     - 0.52 x 30,368 - 11,236
   * - cells expected
     - about 4,540 um\ :sup:`2`
     - 3,400 um\ :sup:`2` synthesised, 24% growth through scan, tree and
       repair, 320 um\ :sup:`2` of hold buffers at the memory inputs

The outline was then derived from the first synthesis at depth 4: 3,883
um\ :sup:`2` of cells, 353 um\ :sup:`2` for the scan flops and 46 um\ :sup:`2`
of repair give 4,282 um\ :sup:`2`, which with the macros fills 52% of a core
of 208.06 x 142.83 um (die 209.14 x 143.91 um). The first placement reads
52.2%. The flow's floorplan stage computes the height from the synthesised
area, so the outline follows the RTL.

The memories form one row along the slice's north edge as four mirrored
pairs, 5 um below the core edge. The memories block M2 and M4, the only
horizontal signal layers, and the corridor above them carries the nets that
would otherwise have to cross the row (a quick global route overflowed by
39,355 without it and 10,606 with it). In each pair the left memory is
mirrored, so both memories' pins face a 15.5 um channel, and a 12 um channel
between the pin edge and the first pair leaves room for pin escape. The first
floorplan had 12 um pair channels and a 14 um strip east of the row. The
channels were widened into that strip once every cell was kept out of the
row band (below), because the wires of each pair's 532 signal pins enter its
channel.

All logic sits in the strip under the memory row: the input registers and the
egress path beside the pin edge, and the flow slots and search logic beside
their pairs. A soft placement blockage covers the whole band from the row's
bottom edge to the north core edge. Without it, placement put shared
registers (the bank delay register, write data drivers, lane buffers) in the
pair channels, and their nets ran straight across the memories, where no
horizontal signal layer exists because the memories block M1 to M4 and M5 is
vertical. A ten-pass global route read 10,102 overflows with the logic in the
channels and 76 with the band kept clear and the channels widened. Only
wires, and the repair, hold and clock buffers that the later stages place
beside the memory pins, use the channels. The slice routes signals on M1 to
M5.

Those 532 wires reach each channel's mouth along the strip's top rows, which
the cells placed there also wire. In ``make signoff 11`` M2 and M4 were 90
to 100% used in the rows under one mouth after global routing, and the
router sent nets of memory 2 round by the pin escape and the north corridor,
300 to 400 um, missing setup by 385 ps. A partial placement blockage of 50%,
8.1 um deep and 6 um wider than the channel on each side, therefore lies under
each mouth during global placement, and is removed after it.

The memory's M4 obstruction counts as wide metal, which wants 72 nm of
space, and the router can land M3 and M5 vias closer than that to a memory's
side, or run M5 just inside the memory and cross the obstruction on M4 to
reach a pin. Rerouting the marker's net alone only moved such a marker along
the side (``make signoff 16``). So the slice's last routing stage takes every
memory side that still has a marker, keeps M3 and M5 out of a 96 nm strip
beside it and M5 out of the memory's outer 1 um, and routes again the marker's
nets and every net with M3 or M5 wire there. M4 stays free, since the pins are
reached on it. The same keep-outs along every memory side from the global
route on left the detailed route clean, but the routing ECO then took a new
net 606 um round the memories, 702 ps late at SS (run record
``make_signoff_17``).

About 485 signal pins sit on M4 along the pin edge. At a pitch of 0.24 um
they need 116 um of the 143 um edge. ``clk`` sits at mid-height. The register,
BIST and test groups are at the north end of the edge, next to the BIST bus in
the spine.

Top outline
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - die
     - 478.28 x 312.39 um
     - two slices of 209.14 um and a 48 um spine across, two slices of
       143.91 um and the channel up, plus margins of 6 um. Ratio 1.53
   * - channels between slices
     - 11.6 um
     - at most 12 um by the specification. The slice origins sit on
       multiples of 2.16 um so that slice pins land on the top's M4 tracks
   * - top routing
     - signals on M1 to M7, power on M8 and M9
     -

Clocks
------

The ``clk`` root is the south pin. The top tree runs a trunk up the spine,
with a tap for each slice row and for the spine's registers. Each slice's
``clk`` pin sits at mid-height of its pin edge, and the memory clock pins are
sinks of the ordinary tree, balanced with the flops. The insertion budget at
SS is 240 ps from the root to a slice pin and 320 ps from the slice pin to its
farthest sink, with the spine's sinks balanced to the same total. That is
560 ps against the 595 ps cap, and the skew is at most 100 ps over every sink
of both levels, measured on flat timing at SS and at FF. The ``reg_clk`` tree
is local to the north end of the spine.

The spine's registers are delayed to the slices by buffers between the root
and the spine's own tree. The two branches scale differently between corners:
the spine's is mostly buffer delay, while the slice's tree has long resistive
wires, so its insertion falls less from SS to FF. Balanced to the slices'
middle at SS alone, ``make signoff 3`` read 89.2 ps of skew at SS and 115.0 ps at
FF, the spine's registers early at FF. The tree stage now adds delay buffers
one at a time for as long as the larger of the two corners' skews, estimated
from the placement and each corner's slice view, falls. In ``make signoff 5`` it
kept 5 stages, and flat timing read 54.7 ps of skew at SS and 66.3 ps at FF,
with 502.7 ps of insertion at the latest sink.

Scan
----

The slice has ten chains on ``clk`` and the spine eight, seven on ``clk`` and
one on ``reg_clk``, each at most 700 flops. Chains are stitched after global
placement by location, along a serpentine of 5.4 um columns taken from west
to east, and cut into balanced chains. No chain ends on a synchroniser's
first stage. Scan shift gives the test pins 4.0 ns on each side of the
boundary at 100 MHz. Outside scan shift ``test_so`` carries no defined value
(interface specification, section Test), so the functional and memory test
modes drop its setup check at both levels and keep its hold check (see Timing
exceptions). ``test_si`` is ignored outside scan shift, and the top's
functional and memory test modes drop its setup check in the same way; flat
timing had read -2.8 ps on ``test_si[15]`` in ``make signoff 3``. The sign-off's
crossing search then takes the top's ``test_si`` pins as asynchronous, so its
configuration lists those that feed the slices as a static crossing in func
and mbist, with that reason. Before the exception on ``test_so``, the 355 ps
output budget on ``test_so`` in those modes gave the slice's only setup miss (-3.0 ps at ``test_so[9]``,
``talc_slice sign-off 5``) and the only flat-timing miss (-57.2 ps,
``checks 4``). A stitch that starts and ends every chain beside its pins was
tried with the layout of ``talc_slice route 2`` and is not in this flow.

Memory paths
------------

The specification asks 50 ps of setup slack on every memory path. The flow
times these paths with that margin in its ECO stage, where repair sees a
slower memory, and swaps the cells of every failing path to SLVT. Sign-off
itself times them at zero.

Timing exceptions
-----------------

Every exception stands in the mode SDCs with its reason beside it. Case
analysis on ``test_mode`` and ``test_se`` defines the modes and is not listed.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and modes
     - Reason and proof
   * - no setup check to ``test_so``
     - both levels, func and mbist
     - The only exception inside one clock. The proof goes by mode. In func
       and mbist the case analysis holds ``test_se`` at 0, and the interface
       specification, section Test, defines ``test_so`` only while
       ``test_se`` is 1, so no capture of the pin exists in these modes. In
       scan_shift, the only mode that samples it, the same paths are timed
       against their 4.0 ns budget with no exception. The hold check stays in
       every mode, so the pin never changes inside the hold window of a
       capture outside.
   * - no setup check from ``test_si``
     - top, func and mbist
     - Inside one clock, proof by mode. The case analysis holds ``test_se`` at
       0, so every scan flop takes its functional input, and no value on
       ``test_si`` reaches a register in these modes. The interface
       specification, section Test, lets ``test_si`` be ignored outside scan
       shift. In scan_shift the same paths are timed against their 4.0 ns
       budget with no exception, and the hold check stays in every mode. The
       exception rests on the case analysis, so the top's timing view, which
       drops the case analysis to serve every mode, drops it too. The slices
       keep the check, since their views carry the arcs that the top's scan
       shift times.
   * - ``rst_n`` and ``reg_rst_n``: 888 ps bound from the port, no hold
     - top, func and mbist
     - Both resets assert asynchronously and are released through
       synchronisers. The sign-off's crossings check covers them.
   * - ``clk`` to ``reg_clk`` and back: 888 ps bound, no hold
     - top, every mode
     - The clocks are asynchronous. Every crossing goes through a
       synchroniser or is held while a synchronised request is up, which the
       sign-off's crossings check covers.

Repair margins
--------------

Sign-off checks every path at zero, and a rebuild moves a path by a few
picoseconds. The flow's repair stages therefore aim a little above zero, so
that a path that the flow leaves just met does not flip at sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Slew and capacitance
   * - slice and top clock tree
     - 15 ps
     - 15 ps
     - Liberty limits
   * - slice global route
     - 10 ps
     - 15 ps
     - 20% and 10%, with the test pins released
   * - top global route
     - 10 ps
     - 10 ps
     - 10%
   * - slice routing ECO
     -
     -
     - 5%, and nets over the limit buffered
   * - slice Vt swap
     - 5 ps
     -
     - 290 ps (30 ps inside the limit)
   * - slice routing ECO, second round
     - 5 ps, by sizing, stronger buffers, input pin buffers and repeaters
       on wires over 100 ps
     -
     - 5%, and nets over the limit buffered
   * - slice Vt swap after the routing repair
     - 5 ps, and 20 ps on paths to the outputs
     -
     -
   * - top ECO rounds
     - 5 ps
     - 12 ps
     - 5%

The stages before detailed routing work on estimated parasitics, so they
aim 10 to 15 ps high. The routed stages work on extracted parasitics and
aim 5 ps high for setup. The second routing ECO sizes on the parasitics of
the stage before it, and the wires that it routes again can leave setup
misses that only the extraction after it shows (``make signoff 18``: +4.1 ps
in the stage, -38.0 ps on its extraction). A last Vt swap on that extraction
keeps every wire. The output budgets count from the register whose clock
arrival is nearest the mean, which the SDC picks when it is read, in this
stage before the parasitics, so the stage and sign-off can pick different
registers; sign-off read -0.4 ps on ``egress_request_words[2]`` after that
ECO. The stage therefore works to 20 ps on the paths to the outputs. The top's ECO reads the slices through their timing
views, and flat timing across both levels can read a boundary path a few
picoseconds differently, so its hold margin is 12 ps. The memory paths carry
their own 50 ps (see Memory paths).

A check captured inside a slice needs more. ``write_timing_model`` leaves the
SDC's derates out, so a slice input's setup and hold figures count the slice's
own tree at its nominal delay, where flat timing stretches it by 5%. On the
hold check of ``bist_addr[5]`` at FF that was 10.1 ps in ``make signoff 3``. The
top's clock tree, global route and ECO stages therefore add 5% of the slice
view's latest insertion to the clock uncertainty at the slice clock pins,
which only checks captured inside a slice see: about 12 ps for hold (FF view)
and 16 ps for setup (SS view), on top of the SDC's 8 and 27 ps. The sign-off
constraints are unchanged, and flat timing judges these paths.

Power grid
----------

The slice grid has M1 and M2 rails, M5 straps (also over the memories, whose
supply pins are M4 stripes) and M6 straps as its supply pins. The top adds M7
straps that land on the slice M6 pins and a mesh on M8 and M9. The
specification's 2.5% static drop is shared as 1.0% inside the slice and 1.5%
at the top, because the drops of the two levels add. The specification
assumes 4 mW for each memory. At the top a slice counts as 49.9 mW, its
cells' power with 4 mW for each of its eight memories. The slice's own
analysis is harder on itself: the sign-off adds the limits' 4 mW to each
memory's Liberty power, so each memory draws 7.3 mW there and the slice
76.5 mW (``make signoff 5``). With each slice at 76.5 mW, the sign-off's own
solver script on the top of ``make signoff 4``, the same layout as that of
``make signoff 5``, reads 1.23% on VDD and 1.10% on VSS, still inside the top's
1.5% (run outside the sign-off, so not a verdict).

The drop analysis at the top draws each slice's current at the middle of every
M6 supply pin, so the grid is built around those points:

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top, over the slices
     - Top, elsewhere
   * - M6
     - supply pins, 0.544 um (the widest the layer allows) every 5.4 um
     - 
     - 
   * - M7
     - 
     - 0.544 um every 10.8 um, with a VDD and VSS pair at the pins' middle
     - 0.544 um every 10.8 um
   * - M8
     - 
     - 2.0 um every 6.0 um
     - 2.0 um every 10.8 um
   * - M9
     - 
     - 3.2 um every 21.6 um, the block pins under the bumps
     - as over the slices

With 0.288 um pins and M7 straps only at the core grid's places, each pin's
middle lay 5 um from the nearest via and the top read 3.86%. M8 and M9 carry no
signal at the top, so their width costs no routing, and M7 keeps the pitch
that the top's signals over the slices were routed with. The trials are in
``talc_fas IR 1``.

Release 1.2 ECO
---------------

Release 1.2 adds ``CUTOVER_TIMESTAMP`` (interface specification, section
Cutover timestamp). In RTL it is one 32-bit register in each output
controller, loaded at the edge that counts ``CUTOVERS`` with the new current
slot's head timestamp plus ``CURRENT_OFFSET``, which is exactly the egress's
rewrite of the packet that the cutover took, and one more case of the read
multiplexer. We make it as a functional ECO on the routed layouts of release
1.1, so that their closure is kept and the change is judged by what it moved.

This ECO was not signed off (run record ``release_1_2_eco_3``), and release
1.3 takes the register into ``rtl/`` and implements both levels anew. The
section below describes the ECO as its scripts do at commit 9e5d1ab, where
``make signoff`` runs them. They stay in the tree outside the build and CI.

``rtl/``, ``tb/``, ``model/`` and the flow stay as they are, so ``make``
still builds release 1.1. The change is a set of patches in ``eco/`` that
``make eco-sources`` applies to a copy under ``build/eco/src``. The ECO stages
read copies of release 1.1's final databases, taken once those are built, and
write only under ``build/eco``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Does
   * - synthesis
     - the patched RTL through the slice's own synthesis settings
   * - patch
     - ``scripts/eco_patch.py`` finds the registers that the patch adds
       (``cutover_timestamp``) or changes (``regbus_rdata``), as listed in
       ``eco/slice_registers.txt``, and writes their fan-in cones down to
       register outputs as Tcl. ``flow/eco/slice_patch.tcl`` builds them in
       the start database, rewires the changed registers, removes the gates
       left dead, places, clocks, stitches and repairs
   * - route
     - every signal net routed again, globally and in detail, except the
       nets of the port paths, whose wires stay with the clock tree's; after
       15 iterations the nets at the router's remaining markers and those of
       the cells within 3 um of them are routed again, up to three rounds
   * - finish
     - the start's fillers back where no new cell landed, the gaps filled
   * - views
     - LEF and Liberty at SS, TT and FF, each corner in a session of its own,
       into ``build/eco/talc_slice/views``, compared with release 1.1's by
       ``make eco-views-compare``
   * - top
     - release 1.1's final top copied as it is and streamed again with the
       ECO slice's GDS

A cone copied down to register outputs brings its own copies of logic that
the slice already has, since ABC maps the two netlists differently
throughout and no inner net can be matched by name: the four slots'
head-timestamp multiplexers and the whole read multiplexer would come again,
2,862 gates in each slice. So the patch script also simulates both
synthesised netlists over 4,096 random patterns of the register outputs, and
a cone stops at a net whose values equal those of a combinational net of the
start, if the routed slice still holds that net's driving gate under its own
name and the net lies no more gate levels from the registers than the
patch's own. Nets that are set or clear in fewer than 64 patterns are never
taken, since two sparse nets (address decodes, say) can agree on every
pattern and still differ: at 256 patterns such matches made 70 registers
fail the equiv check. The depth rule keeps the patch off nets that come late
in the start's logic: without it the new adders started from a search-logic
net at 811 ps and missed setup by 79 ps, which repair on new cells alone could
not mend. Each start net that feeds the patch drives one new buffer (a tap)
placed beside its driver, and the tap drives the new loads, so that the start
net gains one short load and the patch can be repaired without touching a
start net.

Synthesis also names a few registers of unchanged arrays differently from
one run to the next (the egress's ``delay_lane`` and ``delay_length``, 33
bits) and leaves 9 unnamed. ``scripts/eco_align.py`` gives them the start's
names in the patched netlist, pairing each with the start register whose next
state has the same values over random patterns, so that the equiv check pairs
every register by name.

In the trial on the layouts of ``make signoff 5`` the cones held 1,956 gates
and the 64 scan flops, with 527 of their 1,135 leaves on start nets, and 968
taps. Our estimate for the ECO is therefore about 3,000 cells in each slice
with the repair buffers, and its goal allows twice that, 6,000 cells added,
with no start cell moved. The old read multiplexer's gates that are left
without loads (377) are removed and listed in the slice's frozen except list.
On that trial's patched database the equiv check passed against the aligned
synthesis of the patched RTL, and the frozen check found no start cell moved
or resized.

New cells start at the mean position of the cells that they connect to,
each tap at the pin of its start net nearest to its loads, and are then
placed by the global placer (routability-driven, target density 0.65) and
legalised, with every start cell locked. Placed at the means alone, the
cones packed into a few bins of the output controllers (up to 76% of their
area in cells, against about 55% before), the global router's wire length
rose 30% over the start's, and detailed routing stalled at about 1,000
markers; the placer keeps the rise to 10% (record ``release_1_2_eco_2``). Each new flop takes the nearest leaf of the
existing clock tree whose sinks are all registers without a path to or from a
slice pin, at most six new sinks a leaf, and becomes the scan flop of the same
drive and Vt, as scan insertion made the others. Each output's 32 flops form
one segment spliced into the chain in front of the nearest chain flop. With
the cones placed at their neighbours' means, two chains grew from 488 or 489
to 520 or 521 flops; with the global placement both segments land nearest to
chain 2, which grows to 552 flops, under the limit of 700, while the others
keep 488 or 489 (record ``release_1_2_eco_2``). Shift then takes 13% more
cycles than the longest other chain needs; choosing the nearest flop of a
chain not yet lengthened would even them, and is not in this flow.
Repair works on placement estimates with the slice flow's margins at global
route (10 ps setup, 15 ps hold), and start cells and start nets are kept from
it, so that only new cells are sized and new buffers go only on new nets.
Nothing on a path to or from a slice pin changes, which keeps the boundary
arcs of the views.

Routing only the patch's nets between the start's wires did not converge in
reasonable time: the global router, which takes existing wires as blockages,
left 4,402 gcells of overflow around the output controllers, and detailed
routing fell from 35,930 markers to 3,199 in eight iterations of about five
minutes. So the route stage keeps the wires of the clock tree and of the
2,076 nets on port paths and routes every other signal net again, as the
slice's own flow did. Its global route then ends with 3 gcells of overflow. On the start without a
patch the same stage converges as release 1.1's route did (16,211 markers to
0 in eight iterations), which places the earlier stall in the patch's
placement, not in the route. Keeping no wires, or the clock tree's alone,
routed no better; padding the new cells, moving them out of crowded bins,
and narrowing the global router's capacity there made it worse; M6, which
would have relieved it, is above the slice's routing limit in the
specification.
The detailed router stops after 15 iterations. On the trial's patch its last
six markers then sat on the M4 pads of the via stacks under one M5 strap pair,
where the patch had put new cells under the straps among the start's; routing
their nets again left the same six. So each of up to three marker rounds
first moves the new cells on the strap columns within 3 um of a marker to the
nearest free site off both straps (within 1 um up or down and 4 um across),
then routes again the markers' nets and the signal nets of the cells around
them, port-path nets excepted. On the trial that round ended at 0 markers,
but on the placements of two clean-checkout runs the same spot kept 5 and 12
markers after it, with start nets among them (record ``release_1_2_eco_3``).
Start cells never move here.

Routing every start signal net again also costs the start its timing: the
global router has no timing there, and after routing the first clean-checkout
run missed setup by up to 136.6 ps on memory write-data paths of the start,
beside misses of the new ``cutover_timestamp`` logic, where release 1.1 met
every path. With the start's wires kept, the global route of the patch's nets
alone overflowed 56 gcells on that run's placement, against 4,402 with the
cones at their neighbours' means; routing again the start nets there left
the same 56. The same run's views moved over every limit of the view
comparison (clock insertion +9.5 ps at SS), so the start's wires must be
kept. A route that does so and ends clean is not in this flow yet.

The ECO stages run under ``setarch -R``, without address randomisation: the
global placer's result depended on the order of pointers, and two runs of the
patch stage without it gave different placements, with one thread as well.
Under it two runs gave the same database byte for byte.
The slice's frozen check keeps no routing, and the post-route timing stage
judges the new wires on extracted parasitics.

Open weaknesses
---------------

The cases below were found by reasoning over the RTL after the freeze, by
the mutant work, or by a bench case. One is open. Each of the others was either a real miss, fixed
by an RTL change for its failing bench case, or turned out to be required
behaviour, which the interface specification now states and a bench case
checks. The
cases run at both levels in the runs named in the testbench plan.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Bench case
   * - Packets of one output behind a long one at one word per cycle. The
       output posts its next packet only once the egress has granted the
       previous one, so while a 128-word packet leaves, every packet behind it
       waits in a descriptor, and at depth 4 the fifth first word finds the
       queue full. A 128-word packet followed by ten of 12 words drops five
     - Open. The number of packets that can wait is the descriptor depth, so
       throughput behind a long packet depends on it, against the
       requirements. Each waiting packet needs its length, timestamp and
       sequence number before it is granted (61 bits without its start), and
       128 words of 5-word packets need 26 of them. A pool of 24 such
       descriptors shared by a slice's two outputs passed the bench, but took
       the slice to 58.2% utilization at global placement against the
       specification's 52% (run record ``descriptor_pool_1``). A waiting
       list of 24 entries of length and flags for each output, with the
       header read from the memory after the grant, passed the bench too, but
       took the slice to 54.8% and skipped a matched search while the list
       held packets (run record ``waiting_list_1``). Closing it needs a
       cheaper store of waiting packets than either, or a larger slice
     - ``long_packet_queue``, fails (verification plan, section Known
       misses)
   * - Current packets stored before the frame start that a forced cutover
       takes, but not yet posted. The output posts a packet only once the
       egress has granted the one before it, and the candidate flag of the
       frame start holds every post from the edge that stores it, so packets
       stored before it that wait behind the one being sent are discarded
       with the old current slot at the swap
     - Fixed. The output counts the current packets stored before the frame
       start, and the swap keeps them in the old slot, which posts them with
       the old offsets ahead of the new current slot and stores nothing until
       then, so the cutover still completes behind a closed egress (interface
       specification, section Forced cutover). ``SEQUENCE_OFFSET`` takes its
       new value once the last of them is posted
     - ``forced_arm_queued`` (``gap`` run), failed with another flow pending,
       passes
   * - A write of ``PENDING_SOURCE`` while the old current slot keeps
       packets for a forced cutover
     - Fixed. A clear of a slot with posted, unread words restarted its
       write position at the end of the last posted packet, which lies ahead
       of the kept packets, so the next source's first word was stored over
       the first of them. The overrun check compares the write position with
       the oldest unread word for equality only, so it never stops a position
       that starts inside the unread words. A clear now leaves the write
       position where it is while the slot keeps packets, and in the cycle
       after a post, when the end of the posted words does not yet take in
       the new packet
     - ``pending_write_kept`` (``nomatch`` run), failed, passes
   * - Two cutovers of one output while a packet that the output committed
       to before the first one is still being read
     - Required behaviour (interface specification, section Outputs, slots
       and sources: a committed packet is never withdrawn or cut short). The
       unread-word count and its protect pointer follow the physical slot
       through both swaps, so the packet leaves intact.
     - ``swap_twice`` (``forced`` run), passes
   * - A packet arriving in a pending slot whose ring still holds words
       protected for a committed packet (just after a swap)
     - Fixed. With the frozen RTL the slot's write pointer stayed right
       behind the unread packet, so the pending source's frame start was
       dropped uncounted and the forced cutover to it was never taken. A
       cleared slot with unread words now restarts its write pointer at the
       end of the posted words (one 9-bit register per slot).
     - ``pending_room`` (``forced`` run), failed on every output, passes
   * - How much a pending slot can hold while it still has unread committed
       words. A slot that keeps 384 words of new packets and a 128-word
       window beside up to 128 committed words would need 640 words in a
       512-word ring, so the general capacity rule cannot hold there
     - Required behaviour, settled in the interface specification, section
       Committed words in the pending slot. The slot stores behind the
       committed words in the 512 words less the unread ones, and a packet
       that would overwrite one of them is dropped and counted in
       ``OVERRUN_DROPS``. The count was missing in the frozen RTL and has
       been added.
     - ``committed_room`` (``forced`` run), failed on the count, passes
   * - A malformed first word of fewer than 12 bytes in a pending slot
     - Fixed. The slot dropped such a word before its room step, so it
       discarded no old frame start, and a matched cutover could take a frame
       start that should have gone. The short word now starts the room step
       like any other first word.
     - ``malformed_room`` (``drops`` run), failed, passes
   * - Drops that were not counted, or counted twice
     - Fixed. A packet longer than 128 words that a current slot dropped for
       room before its 129th word counted as an overrun, and also as
       malformed when the other slot stored the same flow. A slot's drop for
       room is now counted by the output at the packet's last word, or as
       malformed once the packet passes 128 words, so every dropped packet
       counts once in one counter.
     - ``drop_counts`` (``drops`` run), failed, passes
   * - A source that stalls in mid-packet, or ``out_ready`` held low, while a
       memory test waits for the datapath to empty
     - Required behaviour (interface specification, sections Ingress and
       Memory test). ``in_ready`` falls only at a packet boundary, and the
       egress sends the packets that the outputs have posted before the test runs.
       With a 6,083-cycle stall the test took 11,220 cycles in all.
     - ``bist_wait`` (``bist`` run), passes

The fixes for ``malformed_room``, ``drop_counts`` and ``committed_room``
add two flops to the slice (one per output, for the drop count). In the
flow's synthesis the slice had 31,404 cells (14,923 um\ :sup:`2` with the
memories) before them, 31,467 with the first and 31,266 (14,904
um\ :sup:`2`) with both, so the cost is lost in the variation of the
synthesis.

The repair of ``forced_arm_queued`` adds 82 flops to the slice: per output,
the count of packets ahead of the frame start, the timestamp offset that the
kept packets leave with and the flag of a sequence offset still due, and per
slot the count of kept packets. ``SEQUENCE_OFFSET`` keeps its old value until
the last kept packet is posted, which spares a second offset register and a
read of that packet's sequence number. The flow's synthesis gave 15,168.8
um\ :sup:`2` for the slice before the repair and 15,262.8 um\ :sup:`2` with
it.

Talc-FAS integration notes
==========================

Talc-FAS is delivered as one hard block, ``talc_fas``, which holds the spine
logic and four hardened ``talc_slice`` instances. The chip places sixteen of
these blocks beside the fabric tiles. The behaviour at the ports is in the
interface specification, and the structure in the plan.

Release 1.1 is signed off at both levels. In ``make signoff 5``, a clean
build of commit aad9961, ``talc_slice`` and ``talc_fas`` both read SIGNOFF
PASS, and every one of our own checks passed on the same data, flat timing
and the flat clock tree of both levels included. The figures in these notes
are that release's unless a section says otherwise. Release 1.3, the RTL in
the tree now, has the layout of ``make signoff 18``, whose results the README
gives (section Status). Outside scan shift the block drops the setup
check on ``test_so`` and, at the top, on ``test_si`` in func and mbist, and
keeps their hold checks (plan, section Timing exceptions).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 478.28 x 312.39 um (149,409 um\ :sup:`2`)
   * - slices
     - 209.14 x 143.91 um each. ``u_slice0`` south-east and ``u_slice1``
       north-east in R0, ``u_slice2`` south-west and ``u_slice3``
       north-west mirrored (MY)
   * - spine
     - 48.0 um wide down the centre, from x = 215.1 to 263.1 um
   * - routing
     - signals on M1 to M7, power mesh on M8 and M9, and M7 straps onto
       the slices' supply pins
   * - signal pins
     - on the south and north edges only, within the spine's width

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (um from the west corner)
   * - south
     - ``clk`` at x = 239.12 um, ``rst_n``, ``in_*`` (155), ``out_*``
       (150)
     - ``clk`` and ``rst_n`` on M7, ``in_*`` on M5, ``out_*`` on M5 and M7
     - 227.3 to 253.5
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``csr_*`` (83), ``test_*`` (98)
     - M5
     - 215.2 to 263.1
   * - top face
     - ``VDD``, ``VSS``
     - M9 stripes
     - whole die

The pin figures are read from the pins of the final top DEF of ``make
signoff 3``, and the outline from its final databases; the pins and the
outline of ``make signoff 5`` are in the same places. The floorplan script
places the pins by query, so a new build keeps the sides but can move pins
within their span.

Clock
-----

The ``clk`` pin is the root of the block's tree, and the fabric tiles share
the same chip-level root. The requirement caps insertion at 595 ps from that
root to every flop and memory clock pin, so the chip's wire and buffers from
the shared root to our ``clk`` pin come out of the same 595 ps. The flat clock
tree check (own checks of ``make signoff 5``, both levels with their
extracted wires) measures from our ``clk`` pin. Insertion midway is the mean
of early and late arrival at a sink, so that the 5% derates do not count as
skew:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion, midway
     - Latest, late
     - Skew
   * - ``clk``, SS
     - 22,516
     - 417.5 to 472.2 ps
     - 502.7 ps
     - 54.7 ps
   * - ``clk``, FF
     - 22,516
     - 263.2 to 329.5 ps
     - 348.8 ps
     - 66.3 ps
   * - ``reg_clk``, SS
     - 91
     - 71.3 to 73.6 ps
     - 79.8 ps
     - 2.3 ps

That leaves 92.3 ps at SS for the chip's path from the shared root to our
``clk`` pin. The skew limit of 100 ps covers both levels of the block only.
At SS the earliest sink is a memory clock pin in ``u_slice3`` and the latest
a spine register; at FF the earliest is a flop of the spine's egress FIFO and
the latest a memory clock pin in ``u_slice0``. The top's tree reaches each
slice's ``clk`` pin 183.8 to 193.3 ps late at SS, against the plan's 240 ps
(the table under Slice budgets and pin order gives each slice). Inside a
slice the tree takes 239 to 285 ps at SS from the slice's ``clk`` pin, as its
timing view of ``make signoff 5`` states. The top chose its spine delay so
that the skew is balanced at SS and FF together (plan, section Clocks). ``reg_clk`` is asynchronous to ``clk`` and its
tree stays at the north end of the spine.

Port budgets
------------

Each budget is the delay allowed outside the block, counted from the mean
arrival of the port's clock at the block's registers rather than from the
``clk`` pin. Inputs are driven by ``BUFx2_ASAP7_75t_R`` in the constraints,
and outputs carry 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, mbist
     - scan_shift
   * - ``in_valid``, ``in_data``, ``in_keep``, ``in_last``, ``in_flow``,
       ``in_ready``
     - ``clk``
     - 400 ps of 888 ps
     - 400 ps of 10 ns
   * - ``out_valid``, ``out_data``, ``out_keep``, ``out_last``,
       ``out_port``, ``out_ready``
     - ``clk``
     - 355 ps of 888 ps
     - 355 ps of 10 ns
   * - ``csr_*``
     - ``reg_clk``
     - 2.0 ns of 4 ns
     - 2.0 ns of 10 ns
   * - ``test_si``, ``test_so``, ``test_mode``, ``test_se``
     - ``clk``, chain 7 on ``reg_clk``
     - 355 ps (chain 7 1.6 ns), no setup check on ``test_so``
     - 4.0 ns of 10 ns
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - at most 888 ps to the synchronisers, no hold check
     - held high

Crossings between ``clk`` and ``reg_clk`` inside the block are bounded to
888 ps and go through synchronisers. The chip needs no constraint between the
two clocks at the block's pins.

Resets
------

Both resets are active low, assert asynchronously and are released through
synchronisers inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the datapath, the slices, every register and counter and the memory
       test result
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the ``reg_clk`` side of the register port only

The order is free, and both may be applied together. While ``rst_n`` is low,
``in_ready``, ``out_valid`` and ``csr_ack`` are low, and ``in_ready`` and
``out_valid`` stay low for up to 8 cycles after it rises. A register request
that is open during either reset is performed after it. The interface
specification, section Resets, gives each case.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``, with 16-bit byte
addresses and 32-bit data:

#. The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` stable and holds them until ``csr_ack`` rises.
#. ``csr_ack`` rises once the access has taken effect. ``csr_rdata`` is valid
   while it is high after a read.
#. The master lowers ``csr_req``, and ``csr_ack`` falls after it.
#. A new request may start once ``csr_ack`` is low.

A whole access takes about 9 cycles of ``reg_clk``. Unmapped reads return
zero and unmapped writes are ignored, and both are acknowledged. The address
map is in the interface specification, section Registers.

Release 1.2 maps one more read-only register, ``CUTOVER_TIMESTAMP``, at
offset ``0x2C`` of each output (byte address ``0x1000 * (s + 1) + 0x40 * o +
0x2C``), which release 1.1 reads as zero. It is made by an ECO inside the
slices, so the pins, outline, clocks and port budgets of both levels stay
those of release 1.1, and the top's database is release 1.1's. The ECO's
slice views are written again (``build/eco/talc_slice/views``) and compared
arc by arc with release 1.1's before the top reads them (plan, section
Release 1.2 ECO), and the hand-off views of release 1.2 go to
``build/eco/views``. Release 1.2 is not signed off yet.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, as M9 stripes of 3.2 um
at a 21.6 um pitch over the whole die, where the chip's bumps or grid must
land. The top's grid runs M8 and M9 as a mesh, M7 straps onto the slices' M6
supply pins (27 stripes of each rail per slice, 0.544 um wide) and M1 and M2
rails for the spine's cells. The plan, section Power grid, gives each layer.

The requirement allows 2.5% static drop per rail, shared as 1.5% for the top
and 1.0% for the slice, because the two drops add. The top's solve draws
49.9 mW for each slice, its cells' power with 4 mW for each of its eight
memories, as the requirement assumes for the drop. The slice's own solve
draws each memory's Liberty power from the slice's power run, about 7.3 mW,
so it asks more of the slice grid than the requirement does.

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice (limit 1.0%)
     - Top (limit 1.5%)
     - Sum (limit 2.5%)
   * - ``VDD``
     - 0.52% (3.6 mV)
     - 0.82% (5.8 mV, at a clock leaf of the spine)
     - 1.34%
   * - ``VSS``
     - 0.44% (3.1 mV)
     - 1.10% (7.7 mV, at a clock leaf of the spine)
     - 1.54%

The slice figures are from the slice's sign-off run and the top's from the
top's, both in ``make signoff 5``. Each level meets its share, and the sums
meet the 2.5% with about 1 point to spare. The sign-off's own solver script,
run again outside the sign-off on the top of ``make signoff 4`` (the same
layout) with each slice at 76.5 mW, read 1.23% on VDD and 1.10% on VSS.

The top's power run in ``make signoff 5`` reads 208.1 mW at TT on the
bench's workload, counting each slice at the same 49.9 mW, built on the
requirement's 4 mW per memory. The slice's own run reads 76.5 mW for one
slice on the same workload, 58.5 mW of it in the memories, because it takes
the memories' power from their Liberty view rather than 4 mW each. That view
is typical only, so the 76.5 mW is an estimate. With it in all four slices
the block would read about 314 mW.

What the chip provides
----------------------

On the south edge, beside the fabric tiles, the chip provides:

* ``clk`` at 1.125 GHz from the root shared with the fabric tiles, with no
  more insertion at SS from that root to our pin than section Clock leaves
* the ingress source and the egress sink, each registered close to the
  pins, so that their paths fit in the budgets above
* ``rst_n``, held low for at least 16 cycles of ``clk``

On the north edge it provides:

* ``reg_clk`` at 250 MHz and a register master on it that keeps the
  handshake above and meets 2.0 ns outside
* ``reg_rst_n``, held low for at least 8 cycles of ``reg_clk``
* test access to ``test_mode``, ``test_se``, ``test_si[47:0]`` and
  ``test_so[47:0]``, with ``test_mode`` and ``test_se`` held at 0 in normal
  operation (the test architecture note gives the chains and the shift
  conditions)

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
(``6_final.odb`` and ``6_final.gds`` of each level's build) into
``build/views/talc_slice/`` and ``build/views/talc_fas/``, and then checks the
supply pins of each abstract against its timing models. It never rebuilds a
database, and every file is also a target of its own, so
``make build/views/talc_slice/talc_slice_ss.lib`` writes that view alone.
None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Contents
   * - ``talc_slice.gds``
     - slice
     - layout
     - the slice's final GDS
   * - ``talc_fas.gds``
     - top
     - layout
     - the top's final GDS with the four slices merged
   * - ``talc_slice.lef``, ``talc_fas.lef``
     - slice, top
     - abstract
     - outline, pins, supply pins and obstructions
   * - ``talc_slice.v``, ``talc_fas.v``
     - slice, top
     - netlist
     - final netlist
   * - ``talc_slice_pg.v``, ``talc_fas_pg.v``
     - slice, top
     - netlist
     - final netlist with supply pins, for LVS
   * - ``talc_slice_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - slice
     - SS, TT, FF
     - extracted parasitics
   * - ``talc_fas_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - top
     - SS, TT, FF
     - extracted parasitics, slices as macros
   * - ``talc_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - slice
     - SS, TT, FF
     - timing model
   * - ``talc_fas_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - top
     - SS, TT, FF
     - timing model, built on the slice's models of the same corner
   * - ``talc_slice_func.sdc``, ``_mbist.sdc``, ``_scan_shift.sdc``
     - slice
     - func, mbist, scan_shift
     - each mode's constraints as sign-off reads them, at SS
   * - ``talc_fas_func.sdc``, ``_mbist.sdc``, ``_scan_shift.sdc``
     - top
     - func, mbist, scan_shift
     - each mode's constraints as sign-off reads them, at SS

Each timing model is written in a session with that corner's libraries alone,
from the functional SDC without its driving cell and case analysis, with the
corner's extracted parasitics read back. Its arcs therefore include the
block's own wires and clock insertion, and serve every mode of the parent.
The memory has one typical view, read at every corner, so the timing of the
memory paths inside either model is an estimate. The arcs of the data pins
do not pass through a memory, because those pins are registered, but
``test_mode`` gates the memory enables and its arc rests on the memory's
typical view. Elsewhere on
this page, every figure of a path that starts or ends at a memory (for
example the 77.8 ps of memory setup slack in the own checks of ``make
signoff 5``) is an estimate for
the same reason.

Slice budgets and pin order
---------------------------

The slices are placed so that the paths between a spine register and a slice
pin are the same in all four contexts, and one constraint set serves them
all. The tables below show that set and the flat timing of each interface in
each placed slice.

.. include:: slice_pins.inc

In flat timing on the final data (the final netlists and joined parasitics
of ``make signoff 4``, whose layouts ``make signoff 5`` rebuilt unchanged)
every timed slice pin meets setup and hold in all four placed slices in every
mode; the least hold is 20.5 ps, on the egress outputs of ``u_slice1``. In
``make signoff 3`` two pin groups of the lower row had missed: setup from
``test_si`` into ``u_slice0`` by 2.8 ps, and hold on ``bist_addr[5]`` at FF by
13.2 ps. The first has no setup check in func and mbist now, and the second
came from a long wire behind the pin that the slice's timing view counted
twice (plan, section Slice ports and timing); each slice input now drives one
buffer beside its pin. The two rows differ by about 200 ps of setup slack on
the source broadcast. The scan pins have no setup check in func and mbist,
where they carry no defined value, so the tables show them untimed there. Three pins have no timing on purpose: the top leaves
``egress_request_output`` open, ``source_keep[0]`` is never read (lane 0 is
always valid), and ``test_mode`` and ``test_se`` are constant in every mode.

In scan_shift the slice's SDC keeps the 355 ps functional budget on the
functional pins, against the 10 ns shift clock, while the sign-off settings
give those pins no external delay in that mode. The tables show both, and
the difference does not change a result, since every such path has over
9 ns of slack.

The top's tree reaches each slice's ``clk`` pin within 10 ps of the others
at SS, the lower row later than the upper, and the mirrored slices see the
same arrival as the unmirrored ones of their row.

What was not run
----------------

* No chip-level timing, clock or IR analysis. The block was timed, and its
  drop solved, with its own pins as the boundary.
* No crosstalk or signal integrity analysis, and no electromigration check.
* The SS, TT and FF parasitics of both levels' sign-off runs are identical
  files, so the extraction has a single RC corner.
* No gate-level simulation of both levels' final netlists together. Each
  level's final netlist was simulated with the other level as RTL.
* No ATPG and no fault coverage (see the test architecture note).
* No figure on this page comes from ``make views``. The figures above come
  from the sign-off runs and own checks of the runs named beside them, and
  the slice's timing view of ``make signoff 5``.

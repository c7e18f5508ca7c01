Design review
=============

The plan was reviewed before design work by readers who had no part in it and
got only the requirements and the plan, and a second time later from the same
documents. Each finding below is a case that was worked through the plan and
failed. The fix is now part of the specification, and the last column names
the bench run or flow check that exercises it. Bench runs are named as in the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four slices each hold an 80-word packet. With arbitration after the
       read, each switch between slices costs 8 to 9 idle cycles, or a word
       waits behind up to three packets.
     - serious
     - Slices post requests with the length, the spine grants in round robin
       and spaces grants by length, and a port FIFO covers the back-pressure
       round trip.
     - bench run ``workload`` (``egress_gbps``, ``read_to_egress_cycles``)
   * - R2
     - A gapped sender commits its next frame start long after the marker
       packet, so a search started at the marker finds no ``T`` and times out
       in every frame.
     - serious
     - The search starts when the current slot holds the frame start that
       follows a sent marker packet, and the wait counts from then.
     - bench run ``gap``
   * - R3
     - A pending source that never matches held the current flow for the
       whole wait, so the current ring overran in every frame.
     - serious
     - The wait also ends when the current slot has fewer than 128 free words
       or at most one free descriptor.
     - bench run ``nomatch`` (dead source, and the current flow with a wrong offset)
   * - R4
     - After reset, or after a memory test, an output has no current source,
       so no marker packet is ever sent and the output stays dark.
     - serious
     - An output with no current source takes the pending slot's first stored
       frame start, with a sequence offset of zero.
     - bench runs ``workload`` (first after reset) and ``bist`` (first after
       a test)
   * - R5
     - ``csr_req`` rises during ``reg_rst_n``. The ``clk`` side saw the raw
       pin and performed the access.
     - serious
     - ``csr_*`` is registered on ``reg_clk``, and only the request flop,
       cleared by ``reg_rst_n``, crosses.
     - bench run ``reset_register``
   * - R6
     - The ``clk`` side acknowledges, then ``rst_n`` clears it, and the stale
       acknowledge still raises ``csr_ack``, so the write is lost.
     - serious
     - The main reset reaches the ``reg_clk`` side through its own
       synchroniser, ``csr_ack`` cannot rise while it is asserted, and an
       unused acknowledge is discarded, so the access is performed again.
     - bench run ``reset_main``
   * - R7
     - About 2,460 spine flops on ``clk`` in three chains is about 820 a
       chain, against 700.
     - serious
     - The spine has 8 chains (seven on ``clk``, one on ``reg_clk``) and the
       top has 48 scan ports.
     - floorplan and scan check in CI, scan shift simulation
   * - R8
     - The slice outline was sized with the memories' Liberty area, so the
       first estimate was already over 52% before scan and repair growth.
     - serious
     - Macros count by their LEF footprint and the outline is derived from
       the first synthesis.
     - floorplan check (utilization at placement)
   * - R9
     - The pending source leads by nearly the whole ring, the match is the
       oldest packet, and the writer passes its start while the search is in
       its pipeline.
     - moderate
     - The matched entry is checked again in the swap cycle, and a discarded
       entry counts as no match.
     - bench run ``race``
   * - S1
     - A hold sent only to the slice being read lets the next granted slice
       start into the packet in flight. The bank phase also runs on during a
       hold, so an odd-length hold shifts the read by a cycle.
     - serious
     - One hold goes to every slice and freezes pops and grant counts alike.
       Each read lane reads up to two words ahead into a buffer, so it resumes
       on time in either bank phase.
     - bench run ``backpressure``
   * - S2
     - Two packets of one slice back to back, the second one's first word
       read a cycle early from the same bank: both words need the single read
       mux and register in the same cycle.
     - serious
     - Two read lanes, each with its own mux and register, taken by
       alternate packets.
     - bench runs ``backpressure`` and ``workload``
   * - S3
     - The current source stops in mid-frame. A forced cutover still waited
       for a sent marker and a current frame start, so the output stayed
       silent.
     - serious
     - A forced cutover waits for neither and takes the pending slot's next
       stored frame start.
     - bench run ``forced`` (source stopped in mid-frame)
   * - S4
     - Changing the pending source left the old source's packets in the slot,
       and the search could match one of them.
     - serious
     - A write of ``PENDING_SOURCE`` clears the slot, and a swap clears the
       new pending slot.
     - bench run ``race`` (change of ``PENDING_SOURCE``)
   * - S5
     - A cutover to the oldest stored frame start while the pending flow's
       next packet is arriving: after the swap, the arriving packet meets
       unread data and is dropped.
     - serious
     - At each first word in the pending slot, stored packets within 128
       ring words are discarded and one descriptor is kept free.
     - bench run ``race`` (cutover while a pending packet arrives)
   * - S6
     - ``csr_req`` stays high after ``csr_ack`` across a main reset, and the
       ``clk`` side performs the acknowledged write again.
     - serious
     - The request flop clears when ``csr_ack`` rises and stays clear until
       ``csr_req`` and the synchronised acknowledge are both low.
     - bench run ``reset_main``

Release 1.2 ECO
---------------

Release 1.2 adds ``CUTOVER_TIMESTAMP`` by a functional ECO on the routed
layouts of release 1.1 (plan, section Release 1.2 ECO). The same reading of
that plan gave five more findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Building the ECO from an edited ``rtl/`` re-implements the block and
       overwrites the frozen start.
     - serious
     - ``rtl/``, ``tb/``, ``model/`` and the flow stay release 1.1's. The
       change is a patch in ``eco/`` applied to a copy under ``build/eco``,
       and the ECO stages write only there.
     - the base and ECO stages of one ``make signoff``, and the slice's
       frozen check
   * - E2
     - The top's make rules rebuild it when the slice's views change, which
       would place the top again and redo its clock tree and hold buffers.
     - serious
     - The ECO slice's views go to a folder of their own, and the top's ECO
       stage copies release 1.1's final database and only streams its GDS
       again.
     - the top's frozen check (netlist, placement, base layers, clock tree,
       pins and routing layers)
   * - E3
     - New sinks on leaves that clock port registers, or changed cells on
       port paths, move the slice's boundary arcs under a top that cannot
       repair.
     - serious
     - New flops take only leaves whose sinks are all inner registers. Cells
       and nets of port paths are kept from repair.
     - ``make eco-views-compare`` and flat timing at SS and FF
   * - E4
     - Resizing a start cell between locked neighbours moves it or cannot be
       legalised.
     - moderate
     - Start cells are locked and kept from the resizer. Only new cells are
       sized and only new buffers go in.
     - the slice's frozen placement check and its except list
   * - E5
     - A register read that meets the update cannot be placed from the
       ports, so a bench expecting one value fails at random.
     - moderate
     - The interface specification states that such a read returns the whole
       old or the whole new value (Where requests meet).
     - bench cases that accept either whole value

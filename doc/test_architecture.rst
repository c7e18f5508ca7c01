Talc-FAS test architecture
==========================

Talc-FAS is tested in two ways. A memory BIST controller in the spine runs
March C- on all 32 memories at the main clock, and every flop of both levels
outside the reset synchronisers sits on a muxed-D scan chain. The register
map and the software view of the memory test are in the interface
specification, section Memory test.

Memory BIST
-----------

The controller (``talc_spine_bist``) is started by a write of
``BIST_CONTROL`` bit 0. It first holds the datapath. The ingress stops at a
packet boundary, and the egress finishes the packets that it has granted. A
short pulse of ``bist_active`` then stops the outputs from posting new
packets and clears the slices' stored packets, and the egress sends the
packets that the outputs had already posted, since a posted packet counts as
sent. Once the egress is idle the controller raises ``bist_active`` for the
test, pulses ``bist_clear`` and runs March C- over addresses 0 to 255, once
with a solid and once with a checkerboard background:

.. code-block:: text

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

That is 10 operations per address, or 5,120 cycles for both backgrounds, one
operation per cycle on all 32 memories in parallel. The controller then
waits for the last compare to reach it, takes the fail flags, drops
``bist_active`` and releases the datapath.

The operations reach the slices on the BIST bus, which passes through the
spine's row registers like the register bus. The bus and its timing are in
the plan, section Slice ports and timing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction at the slice
     - Meaning
   * - ``bist_active``
     - in
     - the collars drive the memories, functional accesses are blocked
   * - ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``
     - in
     - one operation on all eight memories of the slice
   * - ``bist_pattern[1:0]``
     - in
     - background: bit ``j`` is ``pattern[0] ^ (pattern[1] & (j[0] ^ addr[0]))``
   * - ``bist_check``
     - in
     - compare this read
   * - ``bist_clear``
     - in
     - clear the sticky fail flags
   * - ``bist_fail[7:0]``
     - out
     - sticky fail flag of each memory

Each of the 32 memories has a collar (``talc_slice_collar``) in the channel
beside its pair. The collar muxes the memory's enable, write, address and
data between the functional path and the bus, and builds the written word
from the pattern bits. Each collar registers its own copy of ``bist_active``,
of the two pattern bits and of address bit 0 from the slice's pins, at the
edge of the slice's input registers, and forms the pattern behind those
flops, so that the mux select and the pattern start beside their memory and
do not cross the slice from one register. The compare taps ``rd_out`` into registers and does
not load the read mux: one stage holds the XOR with the expected word folded
into eight 16-bit partial ORs, and the next sets the sticky flag. A flag
reflects a checked read within 6 edges of the slice sampling it.

Results are read through the register port:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Content
   * - ``0x0010``
     - ``BIST_CONTROL``
     - write bit 0 to start, read bit 0 running
   * - ``0x0014``
     - ``BIST_STATUS``
     - bit 0 done, bit 1 pass
   * - ``0x0018``
     - ``BIST_FAIL_MAP``
     - bit ``8 * slice + memory`` set for each memory that failed
   * - ``0x001C``
     - ``BIST_CYCLES``
     - cycles from the start write to done

The requirement is a test within 20,000 cycles on a netlist. The bench
measures from the start write to done with ``out_ready`` high:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cycles
     - Run
   * - spine synthesised, slices RTL
     - 5,148 to 5,205
     - ``make signoff 5``, talc_fas gatesim of the synthesised netlist
   * - spine final, slices RTL
     - 5,153 to 5,202, every run passing (24 of 24)
     - ``make signoff 5``, talc_fas gatesim of the final netlist
   * - slice final in all four places, spine RTL
     - 5,148 to 5,205, every run passing (24 of 24)
     - ``make signoff 5``, talc_slice gatesim of the final netlist

The spread comes from the traffic that the datapath must drain before the
march starts. On RTL, the bench figure that both sign-off reports of
``make signoff 5`` carry (``bench_bist_cycles``) is 5,179 cycles. With a source stalled in mid-packet (bench case
``bist_wait``) a test takes up to 11,220 cycles, of which 6,083 are the wait
at the ports. The bench plants faults in the memory model, including a
pattern-sensitive cell in every memory, and checks the fail map each time.
No run simulates the final netlists of both levels together.

Scan
----

Scan is muxed-D. The flow swaps every plain flop for the ``SDFH`` flop of the
same drive and Vt after floorplan and stitches the chains by location after
global placement. ``SDFH`` has only a ``QN`` output, so every flop inverts
the shifted data, and test patterns must allow for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops per chain
     - Top pins
   * - spine
     - 7
     - ``clk``
     - 420 to 421
     - ``test_si[6:0]``, ``test_so[6:0]``
   * - spine
     - 1
     - ``reg_clk``
     - 85
     - ``test_si[7]``, ``test_so[7]``
   * - slice ``u_slice0`` to ``u_slice3``
     - 10 each
     - ``clk``
     - 488 to 489
     - ``test_si[17:8]``, ``[27:18]``, ``[37:28]``, ``[47:38]``

Lengths are from the chain reports of the final layouts of ``make signoff
5``, against a limit of 700. Release 1.2's ECO adds the 64
``CUTOVER_TIMESTAMP`` flops of each slice as two segments of 32, each
spliced into the chain that passes nearest to it. In the first trial on
``make signoff 5``'s slice two chains held 520 flops (chains 2 and 4), and
the scan shift check passed on all ten chains; with the global placement of
the ECO's cells (record ``release_1_2_eco_2``) both segments join chain 2,
which holds 552; the scan shift check passed on all ten chains of that patched
database before routing. A slice chain runs from
its top pin straight to the slice pin and back, so no chain crosses a level
or mixes clocks, and no lock-up latch is needed. Hold on the shift paths
between the top pins and the first and last flops is timed in the
``scan_shift`` mode at both levels and flat.

.. list-table::
   :header-rows: 1

   * - Pin
     - Scan shift
     - Function
   * - ``test_mode``
     - 1
     - 0. Bypasses the reset synchronisers (the reset pins drive the
       resets directly) and holds every memory chip enable off
   * - ``test_se``
     - 1
     - 0. Selects the scan input of every flop and forces the clock gates
       (``ICGx1`` behind ``talc_clock_gate``, in the port FIFO) open
   * - ``test_si``, ``test_so``
     - 48 chains
     - ignored and undefined. Neither has a setup check here (``test_si``
       at the top), and both keep their hold checks

Shift runs at 100 MHz on both clocks, with 4.0 ns of each period outside at
the test pins. The tester must hold ``rst_n`` and ``reg_rst_n`` high while it
shifts, because in test mode the reset pins drive the flops' resets directly
and a reset would clear the chains. The chains were shifted in simulation on the final netlists
of both levels, every chain of the slice and all 48 at the top, and all
passed (own checks of ``make signoff 5``).

What was not run
----------------

No ATPG tool is installed here, so no test patterns were generated and no
fault coverage is known. Capture has no mode of its own in the constraints,
so capture at speed with ``test_mode`` high is not timed. The reset
synchronisers (``DFFASRHQN``) and the clock gates are not on the chains. The
memory BIST is checked in simulation only, against the memory model of the
bench. The memories have a typical view only, so the timing of the collar
paths at SS and FF rests on an estimate.

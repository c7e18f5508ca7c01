talc_fas route 1
================

The first route of the top level, from the tree of ``talc_fas cts 1``
(``make top-route``), on the same views of the trial slice tree. The slices
block M1 to M6 over their whole outline, so the top routes its signals in
the 48 um spine and over the slices on M7 alone.

Global route
------------

Signals on M2 to M7, the clock on M4 to M7, every layer reduced by 25%.
The route had no overflow and used under a sixth of any layer::

    M3              991607        160527           16.19%             0 /  0 /  0
    Total          4398777        340882            7.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 225317 um

On the routed estimates setup fell from +4.6 to -56.9 ps (39 endpoints:
the ingress ready register, the scheduler's grants and the egress port
registers), and repair
took it to +15.0 ps with hold at +10.3 ps. A first pass left one net of a
row register at 343 ps of slew against the 320 ps limit, so repair now runs
with a 10% slew and capacitance margin. The stage takes about 2 minutes, half
of it in pin access.

Detailed route
--------------

The router converged in 19 passes and 15.8 minutes on 4 threads::

    violations by pass  4691 1012 884 41 16 15 15 2 2 2 2 2 2 1 4 3 3 1 0
    Total wire length = 195914 um.
    Total number of vias = 147949.

The first pass's markers were M2 end-of-line keep-outs, shorts on M2 and M3
and spacing on M4, all in the spine. There are no antenna violations (ASAP7
has no antenna rules in its LEF).

ECO
---

On extracted parasitics the routed top missed by a little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, estimated
     - Detailed route, extracted
     - After the ECO, extracted
   * - setup WNS at SS
     - +15.0 ps
     - -15.0 ps (2 endpoints)
     - +14.3 ps
   * - hold WNS at FF, shift paths included
     - +10.3 ps
     - -13.7 ps (304 endpoints)
     - +2.2 ps
   * - router violations
     -
     - 0
     - 0

The two setup misses were scan inputs of ``u_slice2``, driven from the
north edge by one port buffer (199 ps of wire). Three threshold
swaps fixed them. The hold misses were shift paths, and hold repair put in
644 buffers. The incremental route then rerouted 514 nets with no marker, in
8.4 minutes for the whole stage.

The stage failed twice before that, and both faults are fixed in the flow:

* The extractor's annotation reached only the first corner, so FF was timed
  with no wire at all (hold -61.8 ps, setup +171.7 ps). The parasitics are
  now written to a SPEF and read back for each corner.
* With the extraction in the ECO's own session, the incremental global
  route could no longer read the detailed wires (``checkConnectivity break``
  on several hundred nets, then ``GRT-0116``), since the extractor drops the
  router's patches from the database in memory. Extraction now runs in a
  session of its own (``flow/talc_fas/extract.tcl``).

What this run left open
-----------------------

The final report on the extracted ECO database found two faults that the
estimates had hidden:

* Slew over the 320 ps limit on 20 pins, up to 428 ps, all on the fan-out of
  the row registers' BIST and enable nets. The ECO now runs
  ``repair_design`` on the extracted parasitics before timing repair.
* 198.9 ps of slew at ``clkbuf_regs_0_clk/A``, the root of the spine's
  register tree. The builder puts that root in the middle of the spine, and
  nothing drove the 150 um from the pin to it but the last delay buffer. The
  same stage was 34 ps slower at FF after extraction than the estimate, so
  the ungated registers landed about 80 ps after the port FIFO registers on
  the worst hold path. The clock tree stage now runs ``repair_clock_nets``
  on the spine's tree before the trunk is added.

Both fixes go into ``talc_fas route 2``. Not done in this run: fill, GDS,
the ``mbist`` and ``scan_shift`` modes, and clock slew at TT.

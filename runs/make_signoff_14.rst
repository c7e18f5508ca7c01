make signoff 14
===============

``make signoff`` of commit 6aee942, the RTL with the forced-cutover repair of
the arm's first cycle and the memory test's pattern bits registered beside
the slice's pins. The slice's global route failed, so neither level reached
sign-off. Every flow stage ran on 8 threads.

What was run
------------

1. The bench (``signoff run signoff/talc_fas.toml --only design,bench``) on
   the RTL with the new case ``forced_arm_at_store``, and on commit d7652b7
   with only the bench and its runs list changed. On d7652b7 the case
   failed: with the ``CUTOVER`` write started 5 cycles before the frame
   start's first word, output 3 sent packets 171, 171, 172. On the repaired
   RTL all 16 runs passed, the memory-test runs among them, with
   ``bench_bist_cycles`` 5,231 as before.
2. ``make signoff`` on a clean checkout of 6aee942, from 16:31. The slice
   went through synthesis, floorplan, scan, placement and the clock tree.
   Its global route (``7_1_global_route``) ended with ``GRT-0116``: 105
   overflow after 50 extra iterations (M2 24, M3 18, M4 43, M5 20), one
   track over in each of many gcells along the logic strip, and 745,566 um
   of wire. ``make signoff`` went on into the slice's views, which started
   the same global route again, and was stopped there.
3. The project's function checks on 6aee942 (``--only
   lock,design,bench,coverage,mutants`` at the top level): all passed.
   The top-level mutant draw caught 27 of 30 and 18 of 20 of the control
   logic. Its new survivor, the arm's first-cycle flag held at 0 in output
   7's post hold, got the case ``forced_keeps_current``; with that mutant in
   every output the case fails at output 0, and it passes on the RTL
   (verification plan, section Mutants).
4. ``make slice-ci`` on a clean checkout of d7652b7, to compare its
   placement with that of step 2. The flow's scripts are the same at both
   commits.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Slice, global placement
     - d7652b7 (step 4)
     - 6aee942 (step 2)
   * - HPWL at the end
     - 373,293 um
     - 461,000 um
   * - HPWL after the second timing-driven update
     - +5.75% and +1.96% in the next two reports
     - +12.74% and +9.52%
   * - placed cell area, minimum feasible density
     - 6,076.6 um2, 0.58
     - 6,006.4 um2, 0.58
   * - worst setup at SS (estimate), total
     - -62.8 ps, -374.9 ps
     - -311.2 ps (``u_egress.out_data[24]`` to ``egress_data[24]``),
       -28,417.8 ps
   * - ingress boundary registers ``word_data``, mean and largest x
     - 7.1 um and 78.4 um
     - 35.9 um and 129.2 um
   * - egress boundary registers ``u_egress.out_data``, mean and largest x
     - 23.5 um and 94.3 um
     - 30.9 um and 207.3 um

The pins are all on the west edge. In step 2 the timing-driven placement
spread the logic evenly along the whole strip and left boundary registers
up to the east edge (picture ``make_signoff_14_slice_place.png``), where
d7652b7 kept the cells packed towards the pins with the east end of the
strip open. The RTL change to the slice is small (two pattern flops beside
the pins, eight collar address flops and their gates fewer, one flop in
each output), so the divergence comes from the placer's timing-driven
reweighting or from the netlist itself (trials below). Legalized
HPWL was 479,829 um, and the clock tree's repair reached +15.2 ps setup and
+15.0 ps hold with the memory margin (estimate).

Placement trials
----------------

Each trial ran the slice's global placement stage on a copy of step 2's
scan database (6aee942), 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the stage
     - Result
   * - A
     - the 651 boundary registers of the functional pins, with the inverter
       or buffer between each and its pin, in a placement region 10 um wide
       at the west end of the strip
     - stopped at the first iteration (``GPL-0304``, diverged)
   * - B
     - the same 651 cells fixed at the west edge of the strip during global
       placement, each level with its pin or at the strip's top row
     - HPWL 428,399 um, again with a jump (+16.07%) at the second
       timing-driven update; worst setup -274.4 ps from ``bist_fail[7]``'s
       register to its pin
   * - C
     - without ``-timing_driven`` (diagnostic only)
     - HPWL 425,813 um, with a jump of +9.20% near overflow 0.2; worst
       setup -640.3 ps

So the spread does not come from the timing-driven weights alone, nor from
the boundary registers drifting: the new netlist settles in a worse
placement at the same settings, and neither change brings it back to
d7652b7's 373,293 um. Summed by the unit that drives each net, the wire of
step 2's global placement grew in every unit against d7652b7's: the
outputs' logic from 7,427 to 17,167 um, the egress from 10,588 to 18,412
um, the slots from 9,225 to 13,628 um, and gates without a unit name from
237,041 to 284,813 um. The synthesised netlist has 33,476 cells, against
33,842 for d7652b7 counted the same way; each collar's pattern flops drive
only their own collar's gates, as intended.

The RTL without the pattern change
----------------------------------

``make slice-ci`` on a checkout of d7652b7 with only commit 6aee942's
change to ``talc_slice_output.sv`` (the RTL of 6aee942 without commit
2c70910) placed the slice at 381,574 um of HPWL, with a worst setup
estimate of -64.3 ps, like d7652b7. The spread of step 2 thus follows
2c70910's netlist, and 2c70910 is reverted.

``make slice-final`` then went on in that checkout. The clock tree's
stage passed, and the first global route ended with no overflow after 32
extra iterations, with 584,057 um of wire and setup at SS of -405.0 ps
(estimate, with the memory margin) before repair. The stage then stopped
inside ``repair_timing -setup``, whose incremental reroute of a repair net
aborted: ``GRT-0183``, heap underflow during 3D maze routing on
``net9178``. The installed OpenROAD (26Q2) aborts there. Later OpenROAD
versions restore the edge and go on instead (OpenROAD pull request 11404).
The stage was not run again.

What is open
------------

* No ``make signoff`` of the RTL without 2c70910, which is ``rtl/``; its
  slice's global-route stage needs a way past ``GRT-0183`` in the repair's
  incremental reroute. The
  cause of 2c70910's worse placement is not found; trials A to C rule out
  the two likeliest remedies. The slack of the pattern path that 2c70910
  was to remove is open again.
* The forced-cutover weakness found by ``forced_arm_queued`` (plan, section
  Open weaknesses), and ``long_packet_queue``, stay open.

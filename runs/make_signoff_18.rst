Make signoff 18
===============

``make signoff`` of the RTL with the repair of ``pending_write_kept``, on 8
flow threads, with the locked limits beside the checkout. It ran in two
parts in one build folder:

* a clean checkout of commit d0fcbca, which holds that RTL, built the slice
  to GDS and ran its sign-off, which failed slack alone (-38.0 ps). The run
  was stopped while the top level was being routed;
* the same checkout, moved to commit 7a1f57a, which adds the slice stage
  ``8_4_vt``, ran ``make signoff`` again. Make rebuilt the slice from the
  routing repair on, since only that stage's, the new stage's and the
  finish's scripts had changed, and then everything after the slice: its
  sign-off, its views, the whole top level, the top's sign-off, the drop
  maps, the project's own checks and the hand-off views.

The slice's stages up to the second routing ECO are therefore those of the
clean checkout of d0fcbca. Their inputs are the same at 7a1f57a: the RTL and
every script that they read are unchanged between the two commits, which
differ in the bench, the model, the bench's run lists, the new stage and
the documents. No single clean checkout of 7a1f57a was run end to end.
The tree's later commits change only comments of ``vt_final.tcl`` in the
flow.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``make signoff 16``
     - ``make signoff 18``
   * - global route, before and after repair
     - -44.7 ps, +11.3 ps
     - -80.4 ps, +3.6 ps, 571,738 um, no overflow
   * - detailed route
     - 3 router violations
     - 0 router violations
   * - first routing ECO, start
     - -40.8 ps
     - -52.6 ps
   * - Vt swap, start and end
     - -56.5 ps, +6.0 ps
     - -92.0 ps, -35.5 ps
   * - second routing ECO, in the stage
     - +6.0 ps
     - +4.1 ps, 0 router violations
   * - routing repair
     - not in the flow
     - no router marker, nothing routed again
   * - extraction after the second routing ECO
     - +3.3 ps (sign-off)
     - -38.0 ps, TNS -169.1 ps, 14 endpoints, ``kept[1]`` of slot 3 to
       ``found`` of output 1
   * - last Vt swap (``8_4_vt``)
     - not in the flow
     - 14 cells to SLVT, +0.5 ps

In the first sign-off of the slice (d0fcbca), every check passed but slack:
setup -38.0 ps at SS in func and mbist, and -0.4 ps on the output
``egress_request_words[2]``. The worst path runs from ``kept[1]`` of slot 3
through a chain of long-wire buffers (``place3595`` 86.7 ps, ``place3594``
117.0 ps with 20 loads, both LVT or RVT) to the search's ``found`` flop of
output 1. The second routing ECO had sized those buffers on the parasitics
of the stage before and read +4.1 ps. The new stage ``8_4_vt`` swaps cells on
paths under 5 ps of slack, and on paths to the outputs under 20 ps, to
SLVT. On that database it swapped 14 cells and read +0.5 ps at SS and
+7.8 ps at FF, with the SLVT share at 11.3%.

Sign-off of ``talc_slice`` (7a1f57a): SIGNOFF PASS, 28 checks passed. Setup
at SS +0.5 ps (``current`` to ``found`` of output 1), hold at FF +8.0 ps,
no slew or capacitance miss, 494,954 um of wire, 5,080.4 um\ :sup:`2` of
cells, 34,322 cells after synthesis, 78.8 mW, static drop 0.35% on VDD and
0.34% on VSS. The mutant draws passed; the control draw's survivors are
the collar write on a functional read and ``!posted`` held at 1 in slot 2.

The route is in ``make_signoff_18_slice_route.png``. ``runs/signoff.csv``
holds the slice's figures of this run; its ``talc_fas`` rows are still those
of ``make signoff 16``, since the top's run had not ended.

Top level
---------

The top was built on the slice of 7a1f57a. Its last ECO round started at
-22.8 ps with the slice-capture margins and ended with no router
violation. Its sign-off run passed every check that had ended when this
record was written: lock, size, equiv, structure, design, placement, rtl,
crossings (9 of 9), grid, parasitics, electrical, slack (setup +151.0 ps at
SS, hold +12.1 ps at FF), corners, bench (16 of 16), lvs, clocks,
constrained, exceptions, sdc, macros, coverage, power, routing, ir (0.80%
on VDD, 1.02% on VSS), gatesim (24 of 24) and mutants. Its design-rule
check had not ended, so the run has no verdict here.

Own checks
----------

Run on the same data before the recipe reached them, in a folder of their
own: memory slack 55.4 ps over 8 memories (no pin below 50 ps), scan shift
(slice 10 chains of 510 to 511 flops, top 48 chains of 87 to 511), X
propagation (405 samples, none unknown), SLVT share (slice 11.3%, top
18.9%), the flat clock tree at SS (499.9 ps late insertion, 46.4 ps skew)
and flat timing at SS in func, mbist and scan shift (worst setup +0.5 ps inside the
slices and +4.2 ps at the top, hold +13.5 ps) passed. Flat timing at FF,
the outline check, the drop maps and the hand-off views had not ended.

Not done
--------

``long_packet_queue`` still fails and stays out of the default runs. The
mutant that holds ``!posted`` at 1 in the slot's restart condition survives
(verification plan, section Mutants).

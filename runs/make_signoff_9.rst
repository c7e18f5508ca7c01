make signoff 9
==============

``make signoff`` on a clean checkout of commit 6dfb0be, started at 02:51 on
one machine beside the locked limits, with the flow on 4 threads and each
sign-off run on 5 cores. Its design is that of ``make signoff 7`` (release
1.3's RTL, with the memory test's select and pattern bits taken from the
slice's input registers and the slice's setup check from ``test_si`` kept).
It ran beside ``make signoff 10``, which keeps one copy of those bits in each
collar.

Slice
-----

Every stage of the slice repeated ``make signoff 7`` to the last figure read:
the same placed wire length, the same slack before and after each repair,
and the same single router marker, cleared by the routing ECO.

.. code-block:: text

   SIGNOFF PASS talc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=32825 die_area_um2=30098 ... power_mw=77.132 period_ns=0.888 setup_slack_ns=0.001413 hold_slack_ns=0.006427 ...

The lock check passed this time (2 of 2), since the clone stood beside the
locked limits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 16,095 um\ :sup:`2` (54% utilization), HPWL 379,722.6 um, setup at
       SS -41.4 ps (estimate)
   * - clock tree, setup at SS with the memory margin (estimate)
     - -130.7 ps before repair, +15.1 ps after
   * - global route, same (estimate)
     - overflow 0, 521,346 um; -123.8 ps before repair, -51.9 ps after
   * - detailed route
     - 1 marker, cleared by the routing ECO
   * - after routing, with the margin (extracted)
     - -44.1 ps, -47.5 ps after the routing ECO
   * - Vt-swap ECO
     - -19.0 ps with the margin; SLVT 3,907 of 36,049 cells (10.8%)
   * - sign-off, SS and FF
     - setup +1.4 ps, hold +6.4 ps, 77.1 mW
   * - memory slack, own check on sign-off's SS parasitics
     - 31.0 ps at ``u_memory6`` and 35.5 ps at ``u_memory7`` against 50 ps,
       both from ``memory_test_active``; the other six memories 58.0 to
       86.9 ps

Memory slack, from the check's report:

.. code-block:: text

   memory                          in (ps)   out (ps)   pins
   u_memory0.u_macro                  58.0      133.5    266
   u_memory1.u_macro                  59.9      171.3    266
   u_memory2.u_macro                  68.7      216.4    266
   u_memory3.u_macro                  69.6      226.0    266
   u_memory4.u_macro                  80.5      100.6    266
   u_memory5.u_macro                  86.9       94.7    266
   u_memory6.u_macro                  31.0       61.1    266
   u_memory7.u_macro                  35.5       82.0    266
   worst memory path slack 31.0 ps over 8 memories, 2 pins below 50 ps, 0 unconstrained
   SRAM SLACK FAIL

The routed slice is the picture ``make_signoff_7_slice_route.png``, which
this run drew again byte for byte.

Top
---

The top was built on the routed slice's views. Its detailed route ended with
no marker, and after its three ECO rounds it read +23.4 ps of setup at SS and
+7.0 ps of hold at FF, as in ``make signoff 7``. The routed top is
``make_signoff_9_top_route.png``.

Its sign-off run had passed 26 checks when this record was written: lock,
size, structure, design, equiv, crossings (9 of 9), placement, lvs,
parasitics, electrical, slack (51 of 51), corners, power, constrained,
clocks, exceptions, sdc, rtl, routing, coverage, bench (16 of 16), grid,
macros, ir, gatesim (24 of 24) and mutants. The design-rule check was still
running over 308 windows of the layout, five at a time, and the verdict had
not come out. It had checked 165 of the windows in its first 74 minutes.

The design-rule check was then run alone on the same build, after the whole
run had stopped, with ``signoff run signoff/talc_fas.toml --only drc -j 6``
and an output folder of its own. It passed, 3 of 3 items, in 4,718 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4718 s
           note: the deck ran on 308 of the die's 1536 windows; --seed draws others
           note: 309467 markers lie in 23 rules that stock blocks break too, and are not judged

So every check of the top passed on commit 6dfb0be, but in two runs, and the
command gives its verdict only for a whole run: the top has no SIGNOFF PASS
from this build.

Static IR drop from the sign-off runs: slice 0.34% on VDD and 0.38% on VSS,
top 0.83% and 1.13%.

Project's own checks
--------------------

``make -k checks`` was run by hand in the clone as soon as the top's
parasitics were written, with the same targets that ``make signoff`` runs
after the top's run. All passed but memory slack:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - slice 10 chains of 497; top 48 chains of 87 to 497, all shift
   * - X propagation
     - no control output unknown in 405 samples
   * - SLVT share
     - slice 10.8% of 36,049 cells, top 19.1% of 15,830
   * - memory slack
     - FAIL, 31.0 ps (above)
   * - clock tree, flat
     - ``clk`` 22,859 sinks, 525.5 ps late at SS and 353.0 ps at FF, skew
       55.5 and 54.5 ps; ``reg_clk`` skew 2.9 and 2.6 ps
   * - flat timing, func and mbist
     - setup at SS +5.4 ps inside the slices, +49.5 ps at the top (from
       ``out_ready``); hold at FF +10.3 ps inside the slices, +7.0 ps at the
       top (port FIFO to ``out_data[97]``)
   * - flat timing, scan_shift
     - setup at SS +666.5 ps, hold at SS +28.3 ps and at FF +10.3 ps
   * - outline
     - slice utilization 54.4% of the core with the memories (52% planned
       at placement); die and core as in release 1.1

The drop maps and hand-off views, which come after the top's run, were not
made.

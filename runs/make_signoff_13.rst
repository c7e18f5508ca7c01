make signoff 13
===============

Closure of the slice's routed database after ``make signoff 12``: trials of
the routing ECO, and ``make signoff`` of commit 1eae300 as far as the top's
sign-off run. Every flow stage ran on 8 threads.

What was run
------------

1. ``make slice-route`` on a clean checkout of commit 526709f, whose flow
   is that of ``make signoff 12``. It rebuilt the slice to the detailed
   route with the same figures: placed wire length 391,159.5 um, global
   route 568,739 um, setup at SS with the memory margin -379.3 ps before
   repair and -48.7 ps after, and one router marker, the M4 short at
   ``u_memory4``'s ``rd_out[18]``. Synthesis to detailed route took 40
   minutes.
2. Trials of the routing ECO on copies of that routed database (section
   Routing ECO trials).
3. ``make signoff`` in the same checkout, moved to commit b871921 and then
   to 42be09e. From 526709f to those commits only the routing ECO's script,
   the slice's make rules for the stages after routing and the finish
   stage's input changed, so make started at the routing ECO
   (``7_3_eco``). The run of b871921 was stopped in its second ECO round,
   and that of 42be09e during the slice's sign-off run, after the top's
   flow, once the slice's final timing had been read.
4. ``make slice-final`` and then ``make signoff`` on a clean checkout of
   1eae300, whose build folder took copies of the slice stages up to the
   Vt swap (``8_1_eco``) from the build of step 3. From 42be09e to 1eae300
   only the second ECO round changed, so make started at ``8_2_eco``. The
   top's whole sign-off run was stopped three minutes in, and a run of it
   without the design-rule check followed (``--only``, so it signs
   nothing off).
5. Trials of the second round of commit 7e49ee5, and of the same round
   without its second pass of stronger buffers, on copies of 1eae300's
   Vt-swapped database, timed on their own extraction with the slice's
   functional constraints.

Routing ECO trials
------------------

Each trial ran ``flow/talc_slice/eco_route.tcl`` on a copy of the routed
database of step 1 and its extraction. Slack is setup at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the ECO
     - Result
   * - A
     - ``repair_timing -setup`` (sizing, buffering, load splitting) and
       ``-hold`` with the memory margin, before the incremental route
     - repair took -97.9 ps to -17.3 ps with the margin; after the route
       -244.7 ps, and -65.1 ps after the Vt swap stage, with 41 slew and
       capacitance misses. The resizer timed its new nets by wire-load
       models (``EST-0027``): a load-split tree from
       ``gen_slot[3].u_slot.delay_valid`` routed to 578 ps of slew. The
       memory-pin short came back.
   * - B
     - A, with M5 kept out round the marker during the route
     - no router marker
   * - C
     - A, with a placement estimate read before the SPEF
     - stopped in repair on ``GRT-0703``
   * - D
     - sizing only, before the Vt swap (commit ca73087)
     - 405 cells resized, -97.9 ps to -58.4 ps with the margin; -195.2 ps
       after the route, where a ``BUFx10`` net rerouted to 52.8 fF and
       193 ps of wire; -60.4 ps after the Vt swap; one M4 spacing marker
       at the same memory pin

Trial D's checkout was running ``make signoff`` at the same time and was
stopped in its routing ECO.

Builds of the flow
------------------

.. list-table::
   :header-rows: 1

   * - Slice stage
     - b871921
     - 42be09e
     - 1eae300
   * - routing ECO (slew, markers, M5 keep-out)
     - one M4 spacing marker at ``u_memory4``'s pin column
     - the same database
     - the same database (copied)
   * - Vt swap
     - -97.0 ps to -9.0 ps with the memory margin, 772 cells to SLVT
     - the same
     - the same
   * - second ECO round
     - sizing: 2 cells, -9.0 ps; stopped here
     - sizing, then 4 repeaters on wires over 40 ps; no router marker
     - sizing, 2 buffers upsized, 4 repeaters; no router marker
   * - final timing (flow's report, no margin)
     - not reached
     - -5.0 ps at the pattern flops of collars 5 to 7,
       ``egress_request_words[4]`` +4.5 ps, hold +2.1 ps
     - -5.4 ps at the same flops, ``egress_request_words[4]`` -1.6 ps,
       hold +2.1 ps

On the path from ``bist_pattern[0]``, 42be09e's repeater on the 61 ps
wire from ``place6289`` to ``wire6945`` took that stretch from 112.1 ps to
108.7 ps. On 1eae300, with ``place6289`` upsized to ``BUFx12f`` (8.7 ps
faster), the same stretch with its repeater read 116.7 ps, and 110.1 ps
without one in the trials of 7e49ee5's round, so the repeater cost 6.6 ps
there.

Slice sign-off of 1eae300
-------------------------

.. code-block:: text

   FAIL  slack        50 of 54 items passed, 1132 s
           fail setup/func/SS: -0.005199 ns (at least 0), bist_pattern[0] to gen_collar[5].u_collar.pattern[0]$_DFF_P_/D; 3 of 11142 endpoints miss, by 0.01333 ns in all
           fail output_setup/func/SS: -0.001768 ns (at least 0), u_egress.request_words[4]$_SDFFE_PN0P_/QN to egress_request_words[4]; 1 of 197 endpoints miss, by 0.001768 ns in all
   PASS  routing      5 of 5 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 2024 s
   SIGNOFF FAIL talc_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mbist mode misses on the same two paths. Hold reads +1.8 ps at FF,
power 78.6 mW, routed wire 487,588 um; lvs, equiv, gatesim (24 of 24),
mutants, bench, coverage, electrical and ir passed. The memory-pin short of
``make signoff 12`` is gone. The run wrote the slice's rows of
``runs/signoff.csv``; its top rows are still those of ``make signoff 12``.
The routed slice is ``make_signoff_13_slice_route.png``.

The project's memory slack check, run in that checkout on the sign-off
run's SS parasitics (``make check-sram-slack``): SRAM SLACK PASS, worst
memory path 56.6 ps over 8 memories, no pin below 50 ps. The SLVT share
check read 10.8% of 37,388 slice cells. The other own checks need the top
and were not run on this build.

Top of 1eae300
--------------

The top's flow, on the slice views of 1eae300's final database: global
route -43.1 ps at SS before repair and +12.4 ps after; ECO rounds -8.0 ps,
+16.9 ps and +16.8 ps at SS, with the flow's extra uncertainty on slice
captures, and hold +12.1 ps at FF; no router marker.

The top's sign-off run without its design-rule check (``--only`` every
other check; no verdict):

.. code-block:: text

   PASS  slack        51 of 51 items passed, 756 s
   PASS  routing      5 of 5 items passed, 1050 s
   PASS  gatesim      24 of 24 items passed, 1081 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail talc_slice: .../signoff/talc_slice/report.json says FAIL
   SIGNOFF FAIL talc_fas (not signed off): 24 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults; not run: lock, size, structure, drc, record

Setup reads +32.7 ps at SS and hold +12.1 ps at FF in every mode, power
208.0 mW; lvs, equiv, crossings, bench, electrical, ir and mutants passed.
The design-rule check, lock, size and structure were not run on this top,
nor the project's flat checks.

Second round of 7e49ee5 (trials)
--------------------------------

Commit 7e49ee5 adds to the second round a ``BUFx12f`` at each input pin
whose first load sits over 20 um away, on paths within 5 ps of missing
(from ``bist_pattern[0]`` the board's ``BUFx2`` drove 63 um, 38 ps),
keeps repeaters to wires over 100 ps, and tries the stronger buffers a
second time at the end. On copies of 1eae300's Vt-swapped database:

.. list-table::
   :header-rows: 1

   * - Second round
     - Setup at SS
     - Others
   * - pin buffer and 100 ps bound, one pass of stronger buffers
     - -2.5 ps at collar 5's pattern flop (3 endpoints)
     - ``egress_request_words[4]`` +8.2 ps; memory paths 3.1 ps or more
       over the memory margin; hold +2.1 ps; no router marker
   * - 7e49ee5 (second pass as well, ``wire7495`` to ``BUFx12f``)
     - -2.2 ps at the same flop (3 endpoints)
     - the same

No ``make signoff`` of 7e49ee5 was run, and no sign-off run of these
trials.

Summary
-------

The memory-pin short and the memory slack are closed on 1eae300's slice:
the routing check passes, and memory 2's read data nets, each with a
repeater, leave every memory path 56.6 ps or more. The slice still misses
setup from ``bist_pattern[0]`` to the pattern flops of collars 5 to 7,
5.2 ps at sign-off on 1eae300 and 2.2 ps in the flow's timing of
7e49ee5's round. That path crosses the slice from its north-west pin down
the pin escape, along the logic strip and up to the collars, about 300 um,
in the 355 ps that the port budget leaves inside, and its capture flops
are clocked 45 ps before the register that the input delay refers to.
Buffer sizing and repeaters in the routed database did not close it.

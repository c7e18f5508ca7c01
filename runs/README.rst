Runs
====

Each run that decided something has a record beside this table. Setup is
at SS and hold at FF. Overflow is the global router's total on M2 to M5.
Figures before routing rest on estimated wires and the typical-only memory
view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - ``talc_slice_place_1``
     - detailed placement, first floorplan
     - +20.5 (ideal clock)
     - 0
     - not timed
     - not routed
     - not routed
     - 15,668 (52.2% utilization)
   * - ``talc_fas_place_1``
     - detailed placement around placed-slice abstracts
     - +72.7 (ideal clock)
     - 0
     - not timed
     - not routed
     - not routed
     - 1,879 (spine cells)
   * - ``gatesim_synth_1``
     - bench on both synthesised netlists
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - memory test 5,148 to 5,205 cycles
   * - ``talc_slice_global_route_1``
     - global route trial, placement as committed
     - +20.5 (ideal clock)
     - 0
     - not timed
     - 9,849 (50 iterations)
     - not routed
     - 15,668
   * - ``talc_slice_place_2``
     - placement with fenced channels, global route trial (withdrawn)
     - -244.9 (ideal clock)
     - -71,566
     - not timed
     - 54,769 (3 iterations, 41,248 as committed)
     - not routed
     - 15,812
   * - ``talc_slice_cts_1``
     - clock tree and repair, placement as committed
     - +21.2
     - 0
     - +14.8
     - not routed
     - not routed
     - 16,040
   * - ``talc_fas_cts_1``
     - top clock tree and repair, on views of a trial slice tree
     - +4.6
     - 0
     - +2.3
     - not routed
     - not routed
     - 2,244 (spine cells)
   * - ``talc_fas_route_1``
     - top detailed route and ECO, extracted, same views
     - +14.3
     - 0
     - +2.2
     - 0 (M2 to M7)
     - 0
     - 2,294 (spine cells)
   * - ``talc_slice_global_route_2``
     - global route trials, row band kept clear of cells, 15.5 um pair channels
     - -73.9 (ideal clock)
     - -115
     - not timed
     - 76 (10 iterations, 10,102 as committed)
     - not routed
     - 15,725
   * - ``talc_slice_cts_2``
     - SLVT tree with an entry buffer, memory clocks from the first level, repair
     - +4.4
     - 0
     - +15.0
     - not routed
     - not routed
     - 15,988
   * - ``talc_fas_route_2``
     - top finished database after two ECO rounds, extracted, same views, one pin over the slew limit
     - +7.4
     - 0
     - +5.1
     - 0 (M2 to M7)
     - 0
     - 2,260 (spine cells)
   * - ``talc_slice_route_1``
     - detailed route, fill and GDS, ECO stopped (final database without it)
     - -49.5
     - -197
     - +2.7
     - 0 (M4 and M5 at 0.10)
     - 2
     - 16,024
   * - ``talc_slice_signoff_timing_1``
     - sign-off command, timing group, on the routed slice
     - -49.5 (9 endpoints)
     - -154.7
     - +9.4
     - 0
     - 2 (router)
     - 16,024
   * - ``talc_fas_route_3``
     - top detailed route on the routed slice's views, before ECO
     - +32.0
     - 0
     - +7.1
     - 0
     - 0
     - see record
   * - ``talc_slice_signoff_1``
     - whole sign-off run, routed slice of route 1 (SIGNOFF FAIL)
     - -49.5
     - -197
     - +9.4
     - 0
     - 2 router markers, deck clean
     - 4,658 (cells), 31,128 synthesised cells
   * - ``talc_fas_signoff_1``
     - whole sign-off run, top on the routed slice's views (SIGNOFF FAIL)
     - +49.1
     - 0
     - +7.0
     - 0
     - 0 router markers, deck clean
     - 2,236 (spine cells), 12,009 synthesised cells
   * - ``checks_1``
     - own checks on the first full pass, flat timing of both levels
     - -66.4 (flat)
     - -771
     - +5.1 (flat)
     - not routed here
     - not judged
     - 155,253 cells as placed, both levels
   * - ``talc_slice_route_2``
     - trial of memory copies and a routability-driven flow, withdrawn
     - +25.9 (global route)
     - 0
     - +15.0 (global route)
     - 359 (5 iterations)
     - router stopped at 2,168 after 18 iterations
     - not finished
   * - ``talc_slice_eco_1``
     - Vt-swap ECO on route 1, GDS: the layout of the frozen RTL
     - +5.3 (flow's extraction)
     - 0
     - +6.6
     - 0
     - 2 router markers
     - 3,511 SLVT cells of 34,810 (10.1%)
   * - ``talc_slice_signoff_2``
     - whole sign-off run, slice of ECO 1 (SIGNOFF OPEN)
     - +9.5
     - 0
     - +9.4
     - 0
     - 2 router markers, deck clean
     - 4,658 (cells), 31,128 synthesised cells
   * - ``talc_fas_route_4``
     - top of the frozen RTL to GDS on the views of ECO 1
     - +38.9 (flow's extraction)
     - 0
     - +5.7
     - 0
     - 0 router markers
     - 15,746 cells as placed
   * - ``talc_fas_signoff_2``
     - whole sign-off run, top of route 4
     - +44.9
     - 0
     - -0.6
     - 0
     - 0 router markers, deck clean
     - 12,009 synthesised cells
   * - ``checks_2``
     - own checks on the layouts of the frozen RTL, flat timing
     - -73.1 (flat)
     - -3,358
     - -56.8 (flat)
     - not routed here
     - not judged
     - 154,986 cells as placed, both levels
   * - ``make_signoff_1``
     - ``make signoff`` on a clean checkout of b7e088d, both levels to GDS and
       their whole runs (stale open items, no ``--record``)
     - slice +5.3, top +15.2
     - 0
     - slice +8.6, top +6.6
     - 0
     - slice 0 markers, top 0
     - 35,386 slice cells after global routing
   * - ``make_signoff_2``
     - ``make signoff`` on a clean checkout of 4d4898a, 166 minutes
       (slice and top SIGNOFF FAIL)
     - slice -3.4, top +0.3
     - slice -3.4, top 0
     - slice +11.2, top +2.8
     - 0
     - slice 1 marker, top 0; decks clean
     - 35,179 slice cells, 16,310 top cells
   * - ``talc_slice_eco_2``
     - routing ECO on the slice of make signoff 2, then sign-off 5 (SIGNOFF
       OPEN)
     - -3.0
     - -3.0
     - +11.2
     - 0
     - 0 router markers, deck clean
     - 4,754 (cells), 35,190 cells as placed
   * - ``checks_4``
     - own checks on make signoff 2 and on the final data
     - -57.2 (flat, scan outputs)
     - -136.8
     - +2.4 (flat)
     - not routed here
     - not judged
     - 157,070 cells as placed, both levels
   * - ``talc_fas_signoff_5``
     - whole sign-off run, top of make signoff 2 with the slice of ECO 2
       merged (SIGNOFF OPEN)
     - +0.001
     - 0
     - +2.8
     - 0
     - 0 router markers, deck clean
     - 16,310 cells as placed
   * - ``talc_fas_ir_1``
     - static drop of the slices' power on trial grids, the placed top of
       make signoff 2 with the new slice pins
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - slices' drop 3.85% to 0.98% (VDD), 3.60% to 0.90% (VSS); spine VSS
       2.04% to 1.11% with M8 and M9 strengthened
   * - ``talc_slice_eco_3``
     - routing ECO on a trial slice with the wide M6 pins, marker beside a
       memory's pin column
     - not timed
     - not timed
     - not timed
     - 0
     - 1 marker, then 0 with the neighbours' nets ripped up
     - trial build, not signed off
   * - ``talc_fas_eco_1``
     - first ECO round of a trial top with the new grid, DRT-1231
     - not timed
     - not timed
     - not timed
     - 0
     - 802 markers retrying in the session, 0 in a new session
     - trial build, not signed off
   * - ``make_signoff_3``
     - ``make signoff`` on a clean checkout of 86dc4e0, release 1.0 (slice
       and top SIGNOFF PASS; own checks open on flat timing and FF skew)
     - slice +14.7, top +29.9; flat -2.8
     - slice 0, top 0; flat -2.8
     - slice +8.8, top +7.7; flat -13.2
     - 0
     - 0 router markers at both levels, decks clean
     - 34,711 slice cells, 15,894 top cells, 154,738 as placed
   * - ``checks_5``
     - trial: top from placement to its third ECO round with the boundary
       fixes, then flat clock tree and timing with the slice of make signoff 3
     - top +36.8; flat +31.7
     - 0
     - top +9.5; flat +8.8
     - not judged
     - not judged
     - trial build, not signed off
   * - ``make_signoff_4``
     - ``make signoff`` on a clean checkout of c5fdb4d with the boundary fixes
       (slice SIGNOFF PASS; top SIGNOFF FAIL on crossings of ``test_si``;
       every own check passes)
     - slice +13.5, top +53.1; flat +13.5
     - 0
     - slice +4.2, top +5.1; flat +4.2
     - 0
     - 0 router markers at both levels, decks clean
     - 34,653 slice cells, 16,246 top cells, 154,858 as placed
   * - ``make_signoff_5``
     - ``make signoff`` on a clean checkout of aad9961, release 1.1 (slice and
       top SIGNOFF PASS; every own check passes; layouts equal to make
       signoff 4's)
     - slice +13.5, top +53.1; flat +13.5
     - 0
     - slice +4.2, top +5.1; flat +4.2
     - 0
     - 0 router markers at both levels, decks clean
     - 34,653 slice cells, 16,246 top cells, 154,858 as placed
   * - ``release_1_2_eco_1``
     - trial of the release 1.2 slice ECO on make signoff 5's slice: whole
       cones, then cones that stop at equal start nets; patched database,
       equiv and frozen checks, scan shift, stage tests
     - +10.7 (placement estimates, patch only)
     - 0
     - +13.2 (placement estimates, patch only)
     - 0 (all signal nets but the clock tree and port paths routed again)
     - 1,101 after nine iterations, still converging
     - 3,019 cells added, 377 removed
   * - ``release_1_2_eco_2``
     - trials of the slice ECO's placement and route on make signoff 5's
       slice: a control without the patch, kept wires, padding, spreading,
       smaller patches, global placement of the new cells; route to 2
       markers, scan shift check
     - -3.8 (placement estimates, after repair, global placement)
     - -5.1
     - +13.2 (placement estimates)
     - 0 (global wire length 468,350 um, +10% on the start's)
     - 2 after 29 iterations (stopped); the route stage now routes the nets
       at the last markers again
     - 3,047 cells added, 377 removed
   * - ``release_1_2_eco_3``
     - the route stage's marker rounds on the trial and on two
       clean-checkout ``make signoff`` runs (7d65e55, 62198d7), the first run
       to its ECO slice's timing; run-to-run placement; global routes with
       the start's wires kept
     - -186.6 (7d65e55, SS after routing and Vt swaps, 40 endpoints)
     - -1,766.4 (same)
     - +7.1 (same, FF)
     - 0 (every start signal net routed again); 56 gcells with the start's
       wires kept
     - trial 0 after one round; clean-checkout runs 9 and 5 after their
       rounds
     - 3,046 or 3,047 cells added, 377 removed
   * - ``make_signoff_6``
     - ``make signoff`` on a clean checkout of ccaa6bd, release 1.2's RTL
       implemented anew; stopped in the slice's routing ECO on DRT-1231.
       The ECO retried by hand, and a trial of the memory margin in every
       repair from the clock tree on
     - slice +8.8 in func without the memory margin; -15.0 with it (15
       endpoints, after 1,011 Vt swaps); trial +8.6 with it (0 endpoints,
       after 665)
     - not judged
     - slice +10.1, trial +10.0
     - 0
     - 0 router markers after the ECO's second attempt, in both
     - 16,215 um\ :sup:`2` slice cell area after the ECO
   * - ``make_signoff_7``
     - ``make signoff`` on a clean checkout of ef26dcb, release 1.3's RTL:
       slice SIGNOFF PASS (lock check not applicable in that clone); memory
       slack 31.0 ps against 50; the top's run not ended when recorded
     - slice +1.4 (sign-off), -3.0 in the flow's final report on
       ``test_si[9]``; top +23.4 after its ECO rounds
     - 0 at sign-off
     - slice +6.4 (sign-off), top +7.0 after its ECO rounds
     - 0
     - slice 1 router marker, cleared by the routing ECO
     - 32,833 slice cells after synthesis, 16,289 um\ :sup:`2` slice cell
       area after the ECO
   * - ``descriptor_pool_1``
     - slice trial of a descriptor pool for the current slots, on 07cf33c's
       flow; stopped in the repair after global routing, and dropped for the
       slice's utilization (58.2% against 52%)
     - -376.2 after global routing (repair stalled), +15.4 after the clock
       tree
     - -318,069 before the repair after global routing
     - -56.2 before the repair after global routing
     - 0
     - not routed
     - 6,244 um\ :sup:`2` of placed cells (4,751 without the pool)
   * - ``waiting_list_1``
     - slice trial of a waiting list of packet lengths for each output, on
       ebe5b17's flow; placed only, and dropped for the slice's utilization
       (54.8% against 52 +/- 2%)
     - -74.6 after global placement, before repair
     - -1,797 (same)
     - not reached
     - not routed
     - not routed
     - 5,064 um\ :sup:`2` of cells at global placement (4,581 without the
       list)
   * - ``make_signoff_8``
     - ``make signoff`` on a clean checkout of 07cf33c (collar copies of the
       memory test's select, no slice setup check from ``test_si``); stopped
       at the slice's global route, and two global routes and two global
       placements to find the cause
     - slice -136.0 after placement; trials -1,035.5 and -1,073.6 after
       global routing, before repair
     - -5,849 after placement
     - not reached
     - 21 (stopped); trials 0
     - not routed
     - 476,644 um placed wire length (379,723 in ``make_signoff_7``)
   * - ``make_signoff_9``
     - ``make signoff`` on a clean checkout of 6dfb0be (``make_signoff_7``'s
       design): slice SIGNOFF PASS with its lock check; every own check but
       memory slack (31.0 ps against 50); the top's run not ended when
       recorded
     - slice +1.4 (sign-off), top +23.4 after its ECO rounds; flat +5.4
     - 0 at sign-off
     - slice +6.4 (sign-off), top +7.0 after its ECO rounds; flat +7.0 at FF
     - 0
     - slice 1 router marker, cleared by the routing ECO; top 0
     - 32,825 slice cells after synthesis; 36,049 placed in the slice and
       15,830 at the top; slice utilization 54.4%
   * - ``make_signoff_10``
     - ``make signoff`` on a clean checkout of fd8d068 (a copy of the memory
       test's select and pattern bits in each collar); the slice to its
       final database when recorded; memory slack 60.4 ps (own check on the
       flow's parasitics), but the collars' pattern bits from ``bist_addr[0]``
       miss setup
     - slice -20.9 in the flow's final report, on collar ``odd_bit`` flops
     - -78.3
     - slice +5.5 in the flow's final report
     - 0
     - slice 1 router marker left after the routing ECO, beside
       ``u_memory3``
     - 388,260 um placed wire length (379,723 in ``make_signoff_9``)
   * - ``make_signoff_11``
     - ``make signoff`` on a clean checkout of 3069dca (the collars' pattern
       bits formed behind their flops, flow on 8 threads); stopped in the
       slice's global route, which sent memory nets round the macro row
     - slice -385.0 at global route before repair, -238.6 after
     - -28,287 before repair
     - slice -16.7 at global route before repair
     - 0
     - not routed
     - 399,977 um placed wire length; 588,751 um globally routed
       (536,274 in ``make_signoff_10``)
   * - ``make_signoff_12``
     - ``make signoff`` on a clean checkout of 1fafcbc (partial blockages
       under the channel mouths at global placement); slice SIGNOFF FAIL
       (26 passed; slack, routing), top SIGNOFF FAIL (28 passed; levels
       only); memory slack 44.1 ps (own check)
     - slice -8.6 (sign-off, ``bist_pattern[0]`` to collar pattern flops),
       top +54.5 (sign-off)
     - -23.6 in the slice
     - slice +1.9, top +11.0 (sign-off)
     - 0
     - slice 1 short at a pin of ``u_memory4``; top 0
     - 33,842 slice cells after synthesis; 391,160 um placed and 568,739 um
       globally routed in the slice
   * - ``make_signoff_13``
     - ``make signoff`` of 1eae300 from the slice's second routing ECO
       round (earlier stages as ``make_signoff_12``) through the top's
       flow; slice SIGNOFF FAIL (27 passed; slack only); memory slack
       56.6 ps (own check); top run without drc failed levels only
     - slice -5.2 (sign-off, ``bist_pattern[0]`` to collar pattern flops),
       top +32.7 (sign-off checks without drc)
     - -13.3 in the slice
     - slice +1.8, top +12.1 (the same runs)
     - 0
     - slice 0; top 0 markers, drc not run
     - 487,588 um routed in the slice; routing ECO trials in the record
   * - ``make_signoff_14``
     - ``make signoff`` on a clean checkout of 6aee942; the slice's global
       route stopped with ``GRT-0116``, so neither level was signed off
     - slice +15.2 after the clock tree's repair with the memory margin
       (estimate); -311.2 at global placement
     - -28,417.8 at global placement
     - slice +15.0 after the clock tree's repair (estimate)
     - 105 after 50 extra iterations
     - not routed
     - 16,245 (55% utilization after the clock tree); 461,000 um HPWL at
       global placement, against 373,293 for d7652b7
   * - ``make_signoff_15``
     - ``make signoff`` on a clean checkout of 766ba3d; both levels to GDS,
       ``talc_slice`` SIGNOFF FAIL on electrical and slack, the top's
       figures not recorded
     - slice -460.7 (``u_memory2`` ``wd_in[113]``)
     - slice total not recorded, 31 endpoints
     - slice +2.6
     - 0 (slice)
     - slice 0 router violations
     - 55.1% utilization, 37,249 cells, 506,255 um routed in the slice
   * - ``make_signoff_16``
     - ``make signoff`` on a clean checkout of cf61e66; ``talc_slice``
       SIGNOFF FAIL on routing (one marker), ``talc_fas`` on levels alone;
       every own check passed
     - slice +3.3, top +33.7
     - 0
     - slice +6.8, top +7.3
     - 0 (slice)
     - slice 1 marker
     - slice 4,976.8 cell area, 492,363 um routed
   * - ``make_signoff_17``
     - ``make signoff`` on a clean checkout of fc8c9b4 (routing keep-outs
       along every memory side); stopped in the second routing ECO
     - slice -702.2 after the Vt swap (a new net routed 606.6 um round the
       memories in the first routing ECO)
     - -39,216.1 (same)
     - slice +4.9 at the first routing ECO
     - 0
     - slice 0 after the detailed route
     - slice 570,721 um globally routed
   * - ``make_signoff_18``
     - ``make signoff`` of d0fcbca's RTL, the slice from its routing repair
       on and everything after it rebuilt at 7a1f57a; ``talc_slice``
       SIGNOFF PASS, the top's sign-off not ended when recorded
     - slice +0.5 (-38.0 before the last Vt swap), top +151.0
     - 0
     - slice +8.0, top +12.1
     - 0 (slice)
     - slice 0 router violations
     - slice 5,080.4 cell area, 494,954 um routed

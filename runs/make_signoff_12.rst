make signoff 12
===============

``make signoff`` on a clean checkout of commit 1fafcbc, started at 15:18,
with the flow on 8 threads and the top's sign-off run on 10 cores. Against
``make signoff 11`` its one change is in the slice's global placement: a
partial blockage of 50% under each pair channel's mouth, 8.1 um deep and 6 um
wider than the channel on each side, removed after global placement.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Slice stage
     - ``make signoff 11``
     - ``make signoff 12``
   * - placement, HPWL
     - 399,977.1 um
     - 391,159.5 um
   * - placement, setup at SS (estimate)
     - -14.0 ps
     - -31.1 ps
   * - clock tree, setup and hold with the memory margin (estimate)
     - +16.4 ps and +14.6 ps after repair
     - +15.1 ps and +14.9 ps after repair
   * - global route (estimate)
     - 588,751 um, overflow 0 after 25 extra iterations; -385.0 ps before
       repair, -238.6 ps after
     - 568,739 um, overflow 0 after 19 extra iterations; -379.3 ps before
       repair, -43.0 ps after, -48.7 ps after the slew pass and the
       incremental route
   * - detailed route
     - not reached
     - 46 minutes, 12 iterations, 1 marker left
   * - routing ECO, then the Vt swap of the ECO stage
     - not reached
     - -62.2 ps on 147 endpoints after the routing ECO; 772 cells to SLVT,
       then -9.0 ps on 6 endpoints (flow's final report)

Setup repair at global route no longer stalled, but the route still took
some memory nets round: after detailed routing 6 nets of memory 2 were
longer than 150 um (the longest 321 um), and 20 in all memories, against 5
in ``make signoff 9``. The failing paths of global route were read
on its database: memory 2's read data to the egress lane store (-43.1 ps,
``rd_out[105]`` with 392.9 ps of wire), the write data of memories 4 to 7 from
their slots' bank delay flags, and the collars' pattern flops of memories 4
to 7 from the pin ``bist_pattern[0]`` (-26.2 ps).

The routed slice is ``make_signoff_12_slice_route.png``.

The slice's sign-off run gave SIGNOFF FAIL, 26 checks passed, slack and
routing failed:

.. code-block:: text

   FAIL  slack        50 of 54 items passed, 2470 s
           fail setup/func/SS: -0.008647 ns (at least 0), bist_pattern[0] to gen_collar[5].u_collar.pattern[0]$_DFF_P_/D; 3 of 11142 endpoints miss, by 0.02363 ns in all
           fail output_setup/func/SS: -0.001126 ns (at least 0), u_egress.request_words[4]$_SDFFE_PN0P_/QN to egress_request_words[4]; 1 of 197 endpoints miss, by 0.001126 ns in all
   FAIL  routing      4 of 5 items passed, 2808 s
           fail rules/Short/M4: 1 in /var/cache/talc-fas/full27_build/signoff/talc_slice/routing/violations.txt: gen_collar[4].u_collar.read_data[18] and inst:u_memory4.u_macro at 127.105 59.580 um
   SIGNOFF FAIL talc_slice (not signed off): 26 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same misses fail in the mbist mode. Hold reads +1.9 ps at FF, power
78.6 mW, and every other check passed, bench, coverage, mutants, gatesim,
equiv, drc and lvs among them.

The three pattern flops miss because one BUFx6f (``wire6945``) drives the
pattern bit to the collars of memories 4 to 7, 20.2 fF with 112.2 ps of delay,
and their clock arrives 44.7 ps earlier than the clock of the register that
the input delay refers to. Every cell on the path is already SLVT, so the
ECO stage's Vt swap, the only move it makes on the routed database, left it.
The short is on the M4 access to a read data pin of memory 4, which the
detailed router and the routing ECO both left.

A sizing-only setup repair (``repair_timing -setup`` without buffering,
cloning or pin swaps, to 5 ps with the slice's margins), added to a copy of
the routing ECO's script, was tried afterwards on a copy of the final
database. It resized 9 cells and moved the worst slack with the slice's
margins from -8.95 ps to -6.05 ps, then on a memory read path, and stopped in the routing ECO's slew repair on an
error of the resizer (``RSZ-0074``, a global route that reached 1 of 13
pins). Nothing of it is in the flow.

Top
---

The top was built on this slice's views, from its final database. Its
global route read -42.7 ps of setup at SS before repair and +13.5 ps after,
detailed routing ended with no marker, and after its ECO rounds the flow
read +35.1 ps of setup at SS and +11.1 ps of hold at FF.

Its sign-off run gave SIGNOFF FAIL, 28 checks passed and levels failed, the
one check that reads the slice's verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4075 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail talc_slice: /var/cache/talc-fas/full27_build/signoff/talc_slice/report.json says FAIL
   SIGNOFF FAIL talc_fas (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its slack check passed 51 of 51 items, with setup +54.5 ps at SS and hold
+11.0 ps at FF; drc, lvs, routing, gatesim (24 of 24), mutants, ir and power
passed too. Top power 208.0 mW. Both runs wrote their figures to
``runs/signoff.csv``, committed with this record.

Project's own checks
--------------------

``make -k checks`` ran in the clone after the top's run, as part of ``make
signoff``. Results when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - slice 10 chains of 501 to 502; top 48 chains of 87 to 502, all shift
   * - X propagation
     - no control output unknown in 405 samples
   * - SLVT share
     - top 18.9% of 15,950 cells; passed at both levels
   * - memory slack
     - FAIL, 44.1 ps at ``u_memory2``'s read data to the egress lane store
       (``u_egress.store[0][251]``), 1 pin below 50 ps; every memory's input
       paths read 51.0 ps or more (``u_memory7``), against 31.0 ps in
       ``make signoff 9``
   * - clock tree, flat
     - ``clk`` 23,055 sinks, 534.5 ps late at SS and 379.5 ps at FF, skew
       70.3 and 82.6 ps; ``reg_clk`` skew 3.2 and 3.4 ps
   * - flat timing, func and mbist
     - setup at SS +6.6 ps, hold at FF +10.0 ps (at SS +24.2 ps)
   * - flat timing, scan_shift
     - setup at SS +675.2 ps, hold at SS +30.7 ps and at FF +10.0 ps
   * - outline
     - slice utilization 54.7% of the core with the memories (52% planned
       at placement)

The flat timing checks join the four slices' and the top's parasitics and
time the whole chip against the top's constraints, where the slice's input
delays give way to the spine's real paths; the pattern flops that miss in the
slice's own run meet there. The hand-off views were still being written
when this record was made, and are not reported here.

Summary
-------

The partial blockages under the channel mouths took the slice's global route
from -238.6 ps after repair to -43.0 ps, and the slice routed to one marker.
The collars' own copies lifted the memories' input paths over the 50 ps of
the specification. Release 1.3's design is not signed off: the slice misses
setup by 8.6 ps from ``bist_pattern[0]`` to the pattern flops of collars 5
to 7 and by 1.1 ps at ``egress_request_words[4]``, keeps one short at a pin
of memory 4, and misses the memory slack by 5.9 ps at memory 2's read data,
whose nets the router still sends round.

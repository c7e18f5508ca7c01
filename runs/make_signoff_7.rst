make signoff 7
==============

``make signoff`` on a clean checkout of commit ef26dcb, started at 19:46 on
one machine: release 1.3's RTL (release 1.2's register and the eight
repairs) with the slice routing ECO's second attempt and the memory margin
in every slice repair (run record ``make_signoff_6``). The flow ran on 4
threads and each sign-off run on 5 cores. The clone stood where the locked
limits could not be found beside it, so the slice's run read its lock check
as not applicable. The top's run, started later, found them.

Slice
-----

The slice's sign-off run passed:

.. code-block:: text

   SIGNOFF PASS talc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=77.132 period_ns=0.888 setup_slack_ns=0.001413 hold_slack_ns=0.006427 ...

Its lock check was not applicable because the clone had no locked limits
beside it. ``signoff lock`` in the same clone, once they could be found,
read ``LOCK PASS``, and the top's run, started later, passed its lock check.
Sign-off read +1.4 ps of setup where the flow's own final report read -3.0
ps on ``test_si[9]``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 32,833 cells, 15,100 um\ :sup:`2` with the memories
   * - placement
     - 16,095 um\ :sup:`2` (54% utilization), 4,970 scan flops in 10
       chains of 497
   * - clock tree, setup at SS with the memory margin (estimate)
     - -130.7 ps before repair, +15.1 ps after
   * - global route, same (estimate)
     - -123.8 ps before repair, -51.9 ps after, the worst from ``test_si[9]``
   * - detailed route
     - 1 marker, cleared by the routing ECO, which routed the nets of memory
       5's pin column beside it again; no stop on pin access this time
   * - after routing, with the margin (extracted)
     - -44.1 ps on 145 endpoints, -47.5 ps on 327 after the routing ECO
   * - Vt-swap ECO
     - 924 cells to SLVT, -19.0 ps on 3 endpoints with the margin; hold
       +9.4 ps at FF
   * - final timing at SS, func and mbist, without the margin
     - -3.0 ps on one endpoint: ``test_si[9]`` to
       ``u_egress.queue_wait[0][2]`` SI, the first flop of chain 9
   * - memory slack, own check on the routing ECO's parasitics
     - 31.0 ps at ``u_memory6`` and 35.5 ps at ``u_memory7`` against 50 ps,
       both from ``memory_test_active``

The memory margin in the earlier repairs took the memory paths from -73.7
ps after routing (make signoff 6) to -44.1 ps, but not to the
specification's 50 ps. The path from ``memory_test_active`` still crossed the
slice through a chain of placer buffers, with four wire segments of 80 to
149 ps each, to memory 6's data pins.

Two changes followed, for the next run:

* Each collar now registers the mux select and the two pattern bits from the
  slice's pins itself, at the edge of the slice's own input registers, so the
  values are the same and each copy sits beside its memory (24 kept flops).
  The bench passes unchanged.
* The slice drops the setup check from ``test_si`` in func and mbist, as the
  top does, with the same proof by mode (plan, section Timing exceptions).
  Its timing views keep the arcs for the top's scan shift. The slice's early
  run accepts the exception (6 exceptions, 40 excepted endpoints, was 5 and
  20).

A trial of the collar change, the slice from synthesis on a clone of commit
9ad371a, read -71.4 ps before the clock tree's repair where make signoff 7
read -130.7 ps.

The ``test_si`` change was taken back after ``make signoff 8``, whose slice
it had spoiled (run record ``make_signoff_8``).

Top
---

The top was built on the routed slice's views. After its three ECO rounds
it read +23.4 ps of setup at SS and +7.0 ps of hold at FF. Its sign-off run
had passed 26 checks when this record was written: lock, size, design,
structure, equiv, grid, lvs, crossings (9 of 9), macros, parasitics,
electrical, corners, slack (51 of 51), bench, power, coverage, placement,
ir, rtl, clocks, constrained, exceptions, sdc, routing, gatesim (24 of 24)
and mutants, with the design-rule check still running. Its verdict, the drop maps and the project's own checks
had not come out by then and are not recorded here.

In the crossings report, ``rst_n`` reaches only the two stages of the
register-side reset synchroniser on ``reg_clk`` and the three of the main
one on ``clk``, in func and mbist. No register-port flop appears there.

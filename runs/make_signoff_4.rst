make signoff 4
==============

``make signoff`` on a clean checkout of commit c5fdb4d, started at 08:12 on
one machine, 171 minutes: the slice from RTL to GDS with its routing ECO, its
whole sign-off run beside the slice's views and the top's build with its
three ECO rounds, then the top's whole run, the drop maps, the project's own
checks and the hand-off views. Both sign-off runs used ``--record``. The flow
ran on 4 threads and each sign-off run on 5 cores.

The commit carries the boundary fixes after ``make signoff 3``: a buffer at
every slice input pin, the spine's delay stages chosen by the skew at both
corners, the allowance on captures inside the slices in the top's repair
stages, and no setup check from ``test_si`` in func and mbist (plan, sections
Slice ports and timing, Clocks, Repair margins and Timing exceptions).

.. code-block:: text

   SIGNOFF PASS talc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL talc_fas (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

The top failed on one check:

.. code-block:: text

   fail unlisted/func: 40 crossings with no [[crossing]] entry: test_si[47] (asynchronous) to u_slice3.test_si[9] (clk)
   fail unlisted/mbist: 40 crossings with no [[crossing]] entry: test_si[47] (asynchronous) to u_slice3.test_si[9] (clk)

The sign-off's crossing search takes an input with a false path as
asynchronous, so the new setup exception on ``test_si`` made the 40 top
``test_si`` pins that feed the slices' chains asynchronous inputs into the
slices' scan pins, which the search does not look inside. The top's
configuration now lists them as a static crossing in func and mbist, with the
reason from the interface specification, section Test. ``signoff run --only
crossings`` with that entry on this run's data passed, 9 of 9, with the note
that the entry is taken on its reason and not verified. That is not a whole
run; ``make signoff 5`` is.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``talc_slice``
     - ``talc_fas``
   * - setup at SS, worst
     - +13.5 ps (``u_egress.store_read[1][0]`` to ``u_egress.out_data[45]``)
     - +53.1 ps (``out_ready`` to ``u_egress/out_data[12]``)
   * - hold at FF, worst
     - +4.2 ps (a scan input inside the slice)
     - +5.1 ps (``in_data[21]``)
   * - static drop, VDD and VSS
     - 0.52% and 0.44% (limit 1.0%)
     - 0.82% and 1.10% (limit 1.5%)
   * - power at TT, bench workload
     - 76.5 mW
     - 208.1 mW (each slice at 49.9 mW)
   * - port register skew at SS
     - 12.8 ps (limit 44.4)
     - 17.0 ps (limit 44.4)
   * - clock pin slew at TT
     - 33.5 ps (limit 60)
     - 24.0 ps (limit 60)
   * - cells after synthesis
     - 31,258
     - 12,009
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Flow steps, from the stage logs:

- slice: 274 input buffers at placement; the routing ECO moved 469 cells to
  SLVT for its 5 ps setup margin and 4 slow drivers, and routed with no
  marker;
- top: the tree kept 5 spine delay stages (estimated skew 54.6 ps at SS and
  75.0 ps at FF; 6 stages would have read 78.0 and 62.3 ps); the first ECO
  round added 353 hold buffers and the second 1; the three rounds found 24,
  2 and 1 slew or capacitance misses, and routing ended with no marker after
  each.

Own checks
----------

All seven pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 10 slice chains (488 to 489 flops) and 48 top chains
   * - four-state run
     - pass: no control output unknown in 405 samples
   * - SLVT share
     - pass: slice 7.9% of 34,653 cells, top 18.5% of 16,246 (limit 32%)
   * - SRAM path slack
     - pass: 77.8 ps at the worst of 8 memories (limit 50, an estimate on
       the typical-only memory view)
   * - clock tree, SS
     - pass: insertion 417.5 to 472.2 ps midway, 502.7 ps late (limit 595),
       skew 54.7 ps (limit 100)
   * - clock tree, FF
     - pass: insertion 263.2 to 329.5 ps midway, 348.8 ps late, skew 66.3 ps
   * - flat timing
     - pass in every mode at SS and FF: setup +13.5 ps (inside the slices),
       hold +23.8 ps at SS and +4.2 ps at FF (inside the slices); scan_shift
       setup +659.4 ps
   * - outline and channels
     - pass: channels 11.61 um (limit 12), slice utilization 53.5%, 154,858
       cells as placed over both levels

The three misses of ``make signoff 3`` are gone: no ``test_si`` path in func
or mbist carries a setup check, the worst hold at FF is a path inside a slice
(the slice's own run reads the same +4.2 ps), and the skew at FF is 66.3 ps
where it was 115.0 ps.

make signoff 5
==============

``make signoff`` on a clean checkout of commit aad9961, started at 10:50 on
one machine: the slice from RTL to GDS with its routing ECO, its whole
sign-off run beside the slice's views and the top's build with its three ECO
rounds, then the top's whole run, the drop maps, the project's own checks and
the hand-off views. Both sign-off runs used ``--record``. The flow ran on 4
threads and each sign-off run on 5 cores. This is release 1.1.

The commit differs from that of ``make signoff 4`` only in the top's sign-off
configuration, which lists the ``test_si`` pins that feed the slices as a
static crossing in func and mbist. The flow gave the same results: the final
DEF and netlist of both levels and the slice's SS and FF timing views are
byte for byte those of ``make signoff 4``, so that run's step figures, and
the tables generated on its data, hold for this one.

Both levels signed off:

.. code-block:: text

   SIGNOFF PASS talc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS talc_fas: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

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
   * - crossings
     - 
     - 9 of 9; the ``test_si`` entry taken on its reason, not verified
   * - cells after synthesis
     - 31,258
     - 12,009
   * - die
     - 30,098 um\ :sup:`2` (goal at most 31,200)
     - 149,410 um\ :sup:`2` (goal at most 155,000)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - memory test on the final netlist
     - gatesim 24 of 24
     - gatesim 24 of 24, 5,179 cycles in the bench

The sums of both levels' drops are 1.34% on VDD and 1.54% on VSS against
2.5%. The sign-off's solver script, run by hand on the same top layout
(``make signoff 4``) with each slice at its own run's 76.5 mW, read 1.23% on
VDD and 1.10% on VSS. The drop maps of the top are ``talc_fas_drop_VDD.png``
and ``talc_fas_drop_VSS.png`` beside this record.

Own checks
----------

All seven pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 10 slice chains (488 to 489 flops) and 48 top chains (85 to
       489)
   * - four-state run
     - pass: no control output unknown in 405 samples
   * - SLVT share
     - pass: slice 7.9%, top 18.5% (limit 32%)
   * - SRAM path slack
     - pass: 77.8 ps at the worst of 8 memories (limit 50, an estimate on
       the typical-only memory view)
   * - clock tree, SS
     - pass: insertion 417.5 to 472.2 ps midway, 502.7 ps late (limit 595),
       skew 54.7 ps (limit 100)
   * - clock tree, FF
     - pass: insertion 263.2 to 329.5 ps midway, 348.8 ps late, skew 66.3 ps
   * - flat timing
     - pass in every mode at SS and FF: setup +13.5 ps, hold +4.2 ps, both
       inside the slices
   * - outline and channels
     - pass: channels 11.61 um (limit 12), slice utilization 53.5%, 34,653
       slice cells and 16,246 top cells as placed, 154,858 over both levels

The figures of both sign-off runs are in ``runs/signoff.csv``.

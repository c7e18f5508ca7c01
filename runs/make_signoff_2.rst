make signoff 2
==============

``make signoff`` on a clean checkout of commit 4d4898a, started at 22:13 on
one machine: the slice from RTL to GDS, its whole sign-off run beside the
slice's views and the top's build, then the top's whole run and the
project's own checks. Both sign-off runs used ``--record``. The flow ran on 4
threads, each sign-off run on 5 cores. This is the first time the whole
target ran in one piece from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slice, synthesis to GDS
     - 35,179 cells after global routing repair, no overflow; detailed
       routing ended with 1 marker after 64 iterations; Vt swap of 702 cells
   * - ``talc_slice sign-off 4``
     - SIGNOFF FAIL, 24 passed; failed: routing, slack, electrical
   * - Slice views, top to GDS
     - slice insertion 233 to 312 ps read from the SS view, 5 delay stages
       ahead of the spine's tree; no router marker at the top
   * - ``talc_fas sign-off 4``
     - SIGNOFF FAIL, 27 passed; failed: levels; open: ir
   * - ``checks 4``
     - see below

The slice's three failures, each mended or listed since:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 36 pins over; worst _42803_/C 0.3402 ns (at most 0.32)
   FAIL  slack        output_setup/func/SS: -0.003439 ns, gen_slot[3].u_slot.unread_words[6]$_SDFF_PP0_/QN to test_so[9]
   FAIL  routing      rules/Short/M4: gen_collar[4].u_collar.read_data[96] and inst:u_memory4.u_macro at 127.117 81.036 um

The slew pins sat on one wide net that global routing had estimated under
its margin, and the marker was a short to a memory pin. Both need new wires,
which the routing ECO stage of ``talc_slice ECO 2`` now gives them. The
``test_so[9]`` miss stays open. The slice's clock passed this time: no clock
pin over 60 ps of slew, and port register skew within 44.4 ps, after the far
registers were moved next to their leaves.

The top passed everything it judges itself, drc and lvs included, with setup
+0.3 ps at SS and hold +2.8 ps at FF, and 208.0 mW. Levels failed because the
slice's own run failed. IR drop stays open at 3.86%.

The figures of both runs are in ``runs/signoff.csv``: the top's from this
run, the slice's from ``talc_slice sign-off 5``.

``checks 4`` ran on this run's outputs; its results are in
``runs/checks_4.rst``.

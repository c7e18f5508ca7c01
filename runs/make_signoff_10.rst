make signoff 10
===============

``make signoff`` on a clean checkout of commit fd8d068, started at 02:50 on
one machine beside ``make signoff 9``, with the flow on 4 threads. Against
``make signoff 9`` its one change is in the slice: each memory collar
registers its own copy of the memory test's mux select and pattern bits from
the slice's pins, at the edge of the slice's input registers, in place of
the single register ``memory_test_active`` whose buffer chain crossed the
slice (31.0 ps of memory slack against 50 in ``make signoff 9``).

This record holds what the run had reached when it was written, in the
slice's routing ECO. The rest of the run, the slice's sign-off and the top,
had not come out.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - ``make signoff 9`` (no copies)
     - ``make signoff 10`` (copies)
   * - placement, HPWL
     - 379,722.6 um
     - 388,259.9 um
   * - placement, setup at SS (estimate)
     - -41.4 ps
     - -36.5 ps
   * - clock tree, setup at SS with the memory margin (estimate)
     - -130.7 ps before repair, +15.1 ps after
     - -71.4 ps before repair, +17.2 ps after
   * - global route (estimate)
     - 521,346 um, overflow 0; -123.8 ps before repair, -51.9 ps after
     - 536,274 um, overflow 0; -126.8 ps before repair, -28.8 ps after
   * - detailed route
     - 1 hour 16 minutes, 1 marker left
     - 3 hours 15 minutes, 2 markers left
   * - after routing, with the margin (extracted)
     - -44.1 ps
     - -68.3 ps on 99 endpoints

The detailed route took more than twice as long: it stood between 186 and
2 markers from its 7th iteration to its last, a few minutes an iteration.

Memory slack on the detailed route's own parasitics, before the routing
ECO's repair, from the project's check run by hand on ``7_2_route.odb``:

.. code-block:: text

   memory                          in (ps)   out (ps)   pins
   u_memory0.u_macro                   2.0      169.7    266
   u_memory1.u_macro                  -4.8      207.9    266
   u_memory2.u_macro                 105.4      194.5    266
   u_memory3.u_macro                  96.9      197.6    266
   u_memory4.u_macro                 134.2      114.3    266
   u_memory5.u_macro                 102.1      105.9    266
   u_memory6.u_macro                  95.3        9.6    266
   u_memory7.u_macro                  95.1       30.7    266
   worst memory path slack -4.8 ps over 8 memories, 16 pins below 50 ps, 0 unconstrained

The inputs of memories 2 to 7 are at 95 ps or more, where ``make signoff 9``
left memories 6 and 7 at 31.0 and 35.5 ps after every repair. Memories 0
and 1 are short on their inputs, the worst path starting at the register
``phase``, and memory 6 on its output, before the repair that the routing
ECO makes to the memory margin.
Whether the repair lifts them to 50 ps is not known yet.

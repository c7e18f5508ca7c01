Make signoff 8
==============

``make signoff`` on a clean checkout of commit 07cf33c started at 23:01 on one
machine, with the flow on 4 threads. It was the first run of the two changes
that followed ``make signoff 7``: one kept copy of the memory test's select
and pattern bits in each collar, registered from the slice's pins, and no
setup check from ``test_si`` in the slice's functional and memory test
modes.

The slice's global route stopped with overflow, and the run was stopped
there:

.. code-block:: text

   M3              647936        437510           67.52%             0 /  1 /  1
   M4              560976        268299           47.83%             1 /  0 / 13
   M5              535677        177864           33.20%             0 /  1 /  7
   Total          2234188       1140251           51.04%             1 /  2 / 21
   [INFO GRT-0018] Total wirelength: 776367 um
   [ERROR GRT-0116] Global routing finished with congestion.

The six congested cells lie at x 70 to 90 um, at the foot of the channel of
memories 2 and 3 and further down the logic strip.

Cause
-----

The placement, not the router, had changed. Against ``make signoff 7``
(commit ef26dcb, the same flow):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``make signoff 7``
     - ``make signoff 8``
   * - global placement, setup at SS
     - -97.8 ps, TNS -761 ps
     - -239.6 ps, TNS -18,044 ps
   * - detailed placement, setup at SS
     - -41.4 ps, TNS -354 ps
     - -136.0 ps, TNS -5,849 ps
   * - detailed placement, wire length (HPWL)
     - 379,723 um
     - 476,644 um
   * - global route
     - 16 extra iterations, 521,346 um, overflow 0
     - 50 extra iterations, 776,367 um, overflow 21

A sum of half-perimeters by driving module put the growth all over the slice
(input buffers +10,437 um, wire buffers +16,069 um, output controllers
+7,284 um, egress +4,795 um, slots +6,200 um).

Three more placements of the slice tell the two changes apart. The collar
copies alone are the trial of commit 9ad371a, the slice from synthesis to global route. The
``test_si`` exception alone is 07cf33c with the collar files of ef26dcb,
placed globally only.

.. list-table::
   :header-rows: 1

   * - Slice
     - Global placement, setup at SS
     - Detailed placement, HPWL
     - Global route
   * - ``make signoff 7``: neither change
     - -97.8 ps
     - 379,723 um
     - 16 extra iterations, 521,346 um
   * - collar copies alone
     - -73.5 ps
     - 388,260 um
     - 18 extra iterations, 536,274 um
   * - ``test_si`` exception alone
     - -245.3 ps
     - not placed
     - not routed
   * - ``make signoff 8``: both
     - -239.6 ps
     - 476,644 um
     - stopped, overflow 21

So the ``test_si`` exception, which only drops setup checks from ten input
pins, changed the timing-driven global placement, and with it the whole
slice. How it did so was not found. The collar copies alone placed and
routed globally like ``make signoff 7``, and the repair after global routing
left -28.8 ps at SS on 7 endpoints.

Two global routes on this run's clock tree reached no overflow, one with
the M2 and M3 adjustment at 0.20 (50 extra iterations, 750,470 um) and one
with M4 and M5 at 0.05 (49, 752,536 um), but read -1,035.5 ps and
-1,073.6 ps of setup before repair, against -123.8 ps in ``make signoff 7``.
Both were stopped in the repair. Neither setting is in the flow.

Fix
---

The slice's ``test_si`` exception is taken back, and the slice keeps the
setup check from ``test_si`` as before (plan, section Timing exceptions).
Two clean-checkout runs followed side by side: ``make signoff 9`` on commit
6dfb0be, whose design is that of ``make signoff 7`` (the collar copies were
taken back too, read at first as the cause from the global placement's wire
length alone), and ``make signoff 10`` on commit fd8d068, which keeps the
copies for the memory slack of the memory test's select (31.0 ps against the
specification's 50 in ``make signoff 7``). A first start of both, on commits
with the same design, stopped with its machine in the slice's detailed
routing.

make signoff 6
==============

``make signoff`` on a clean checkout of commit ccaa6bd, the first one with
release 1.2's ``CUTOVER_TIMESTAMP`` in ``rtl/``, started at 16:58 on one
machine. It was run to learn how a new implementation of that RTL closes,
while the repairs of release 1.3 were written. The flow ran on 4 threads.

The run did not reach sign-off. The slice's routing ECO stopped on a pin
without an access point, so ``make slice-final`` failed, the top was built on
the placed slice's views, and both sign-off runs failed on missing files:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.store\[1\]\[334\]$_DFFE_PP_/SE does not have access point
   Error: eco_route.tcl, 194 DRT-1231
   SIGNOFF FAIL talc_slice (not signed off): 5 passed; failed: gatesim, equiv, ...

The top's ECO on those views stopped with RSZ-0060, which says nothing about
the design, and the run was stopped in the hand-off views.

Routing ECO without a retry
---------------------------

The cell had not been touched by the ECO. The top's ECO already handles this
stop with a second attempt in a new session that routes the stuck cell's nets
and its neighbours' again, and the slice's ECO now does the same (commit
6a67ab7). Run by hand on this run's data, the second
attempt routed 97 ripped-up nets and the 68 around the cell with no router
violation, and the slice went on to its final database.

Memory paths
------------

With the routing ECO retried, the slice's final timing at SS passed in
func and mbist (+8.8 ps), but the own check of memory slack, run on the
routing ECO's parasitics, read 35.0 ps on ``u_memory7`` against the
specification's 50 ps:

.. code-block:: text

   memory                          in (ps)   out (ps)   pins
   u_memory5.u_macro                  44.4      147.3    266
   u_memory6.u_macro                  36.4       80.5    266
   u_memory7.u_macro                  35.0       89.8    266

The worst path starts at ``memory_test_active``, the slice's input register of
``bist_active``, which selects the collar muxes of all eight memories. After
routing, 238 of the 300 worst endpoints (with the memory margin) started
there, and 24 more at ``memory_test_pattern``. Timing-driven global placement
had built that net as a chain of five buffers with about 30 loads each, and
the path into memory 7 took 672 ps from the register to the memory pin.

The estimates had met: +16.2 ps after the clock tree and -0.8 ps at global
route, both without the memory margin. Only the last ECO stage applied that
margin (the memory view's delay and setup scaled up to stand for 50 ps), so
the clock-tree and global-route repairs never worked on these paths. After
routing, with the margin, the slice read -73.7 ps on 221 endpoints, -111.0
ps on 330 after the routing ECO's slew buffers, and -15.0 ps on 15 after the
Vt swaps (1,011 cells to SLVT).

Release 1.1's make signoff 5 passed the same check at 77.8 ps with the same
scripts. The clock-tree and global-route repairs now work to the memory
margin as well.

A first fix, tried and dropped
------------------------------

A tree built by position in the placement stage for every net of more than
64 loads, replacing the placer's buffers (74 nets), took the slice at
placement from -55.3 ps to -342.0 ps on 2,044 endpoints. Its slow buffers sat
on control paths that the placer had sized, such as ``memory_test_active`` to
the slots' counters. The change was not committed.

Trial of the margin
-------------------

The slice's stages from the clock tree on were run again on this run's
placed database with the margin in the clock-tree and global-route repairs
(commit 95ec57b):

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS with the memory margin
     - make signoff 6
     - with the margin in every repair
   * - clock tree, after repair (estimate)
     - not measured with the margin
     - +15.7 ps
   * - global route, after repair (estimate)
     - not measured with the margin
     - -17.6 ps
   * - detailed route (extracted)
     - -73.7 ps, 221 endpoints
     - -48.6 ps, 164 endpoints

The rest of the trial's figures are in the run record of make signoff 7.

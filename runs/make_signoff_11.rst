make signoff 11
===============

``make signoff`` on a clean checkout of commit 3069dca, started at 09:29,
with the flow on 8 threads and the top's sign-off run on 10 cores. Against
``make signoff 10`` the slice's one change is commit 5d6dadc: each memory
collar registers address bit 0 and the two pattern bits from the slice's
pins, and forms the pattern bits behind those flops.

The run was stopped in the slice's global route, and nothing after it was
made.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - ``make signoff 10``
     - ``make signoff 11``
   * - placement, HPWL
     - 388,259.9 um
     - 399,977.1 um
   * - placement, setup at SS (estimate)
     - -36.5 ps
     - -14.0 ps
   * - clock tree, setup and hold with the memory margin (estimate)
     - +17.2 ps setup after repair
     - +16.4 ps setup, +14.6 ps hold after repair
   * - global route (estimate)
     - 536,274 um, overflow 0; -126.8 ps before repair, -28.8 ps after
     - 588,751 um, overflow 0; -385.0 ps before repair, -238.6 ps after

The global router needed 25 extra iterations to clear its overflow (16 in
``make signoff 9``) and ended at 0. Setup repair then stalled on the read
data of memory 2:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -339.270 |    -1968.0 |   -24540.8 |    311 | u_egress.store\[0\]\[110\]$_DFFE_PP_/D
    final |       3 |     488 |       45 |      1 |     9 |    +0.0% | -238.627 |     -858.0 |    -5406.2 |     87 | u_egress.store\[0\]\[366\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

The stage was run again on the clock tree's database with its route guides
written out, and the worst paths read on the global route's parasitics:

* ``u_memory2.u_macro/rd_out[110]`` to ``u_egress.store[0][110]``: a net of
  68.4 fF with 613.5 ps of wire delay, from a pin 32 um above the memory's
  foot to cells 12 um to its west;
* the collar's ``bist_active`` flop through three buffers and an AO21x1 to
  ``u_memory2.u_macro/wd_in[92]``: the last net 57.8 fF, 355.0 ps of wire
  (-339.1 ps).

The guides of those nets run west along the logic strip to the die's west
edge, up the pin escape, east along the north corridor and down the
channel of memories 2 and 3 to the pin, about 300 to 400 um for a pin
within 70 um of its driver. Eight nets of memory 2 took that way. Guides over 150 um: 9 nets of
memory 0, 9 of memory 1, 10 of memory 2 and 4 of memory 4.

On the global router's grid the channel's mouth itself still had room: 476
nets crossed it, against about 600 tracks of M3 and M5 less the router's
derating.
The strip's top rows under the mouth were full: M2 used 14 to 15 of 15
tracks per cell and M4 10 to 12 of 12, from 6 um west of the channel to 6 um
east of it, where the 532 signal nets of the pair's two memories travel from their
drivers to the mouth beside the local wiring of the cells placed there.
Over the whole strip M2 was 85% used and M4 68%, against 83% and 68% in
``make signoff 9``'s global route after its repair. M5 over the memories
is no way round: the router's grid shows it fully used in every cell there,
and no signal wire runs on it in ``make signoff 9``'s final route. M4 below
it is blocked by the memories and M6 above it is beyond the slice's routing
layers, so wires there could only pass through.

A trial that relaxed the router's derating of M3 in the channels with a
region adjustment was stopped: the router's report showed the M3 resource
at -1740% reduction, so the region adjustment had broken the capacities
rather than raised them.

What followed
-------------

Commit 1fafcbc puts a partial blockage of 50% under each pair channel's
mouth, 8.1 um deep and 6 um wider than the channel on each side, for global
placement only, so that the placer leaves more of those rows to the wires
that converge on the mouth. ``make signoff 12`` builds it.

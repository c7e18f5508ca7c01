Make signoff 17
===============

``make signoff`` of a clean checkout of commit fc8c9b4, on 8 flow threads,
with the locked limits beside the checkout. It was stopped in the slice's
second routing ECO, after the Vt swap had left setup at -702.2 ps. No
sign-off ran.

Cause
-----

``make signoff 16`` failed routing on one M4 marker between ``net3628``
(``u_memory3``'s ``addr_in[3]``) and the memory's obstruction. The net ran up
M5 on the track 40 nm from the memory's pin edge and dropped to M4 there, so
the via's M4 enclosure stood 17 nm from the obstruction, which as wide metal
wants 72 nm. Each routing ECO ripped the net up and routed it again, and the
marker moved along the same edge (87.9, 77.6, then 63.4 um).

Commit fc8c9b4 keeps M3 and M5 out of a 96 nm strip beside both sides of
every memory, and M5 out of each memory's outer 1 um, from the global route
until the finish removes the keep-outs. The inner strip came from a trial of
the outer strips alone (commit fd209f4) from ``make signoff 16``'s clock-tree
database. There the detailed route ended with one short: ``net4905`` ran up
M5 over ``u_memory2`` 92 nm inside its edge and crossed the memory's M4
obstruction to reach ``wd_in[28]``.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``make signoff 16``
     - ``make signoff 17``
   * - global route, before and after repair
     - -44.7 ps, +11.3 ps
     - -44.65 ps, +11.34 ps, 570,721 um, no overflow
   * - detailed route
     - 3 router violations
     - 0 router violations
   * - first routing ECO, start
     - -40.8 ps
     - -52.2 ps, TNS -2,430.8 ps, 14 slew or capacitance misses
   * - Vt swap, start and end
     - -56.5 ps, +6.0 ps
     - -831.8 ps, -702.2 ps (TNS -39,216.1 ps)

The first routing ECO split ``net5954`` (43 loads) over four buffers for its
slew. The incremental global route took the new net from ``place5955`` to
the buffers up the pair channels and along the north corridor: 606.6 um of
wire for pins within 45 by 5 um. The worst path after the Vt swap runs from
``gen_slot[2].u_slot.delay_valid`` through ``place5955`` (99.8 fF) and
``fanout_buffer9523`` (957.8 ps) to ``u_memory5``'s ``wd_in[80]``.

The keep-outs were therefore moved to a repair stage after the second routing
ECO, on the memory sides that still have a marker only (commit 7c31f94). Run
by hand on ``make signoff 16``'s database from that ECO, it routed 24 nets
again and ended with no router violation. A first form of that stage kept M3
and M5 out along all 16 memory sides and routed 243 nets again. It still had
6 violations after 25 router iterations and was stopped.

Not done
--------

The run was stopped, so it has no sign-off, no top level and no own checks.

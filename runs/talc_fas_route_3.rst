talc_fas route 3
================

The top level again from its floorplan to detailed routing, now on views of
the routed slice (``make top-route FAS_SLICE_DB=build/talc_slice/6_final.odb``
on commit 9ff359f, with the slice's views written afresh from
``talc_slice route 1``). Runs 1 and 2 had used views of a trial slice tree.

The clock tree stage read setup +15.5 ps at SS and hold +14.7 ps at FF on
estimated wires, after 3,285 hold buffers. Global routing converged, and
detailed routing ended clean after 17 optimization passes::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

On the flow's own extraction of the routed database, before any ECO::

    worst slack max 32.01
    worst slack min 7.13
    setup violations at SS: 0
    hold violations at FF: 0
    failing endpoints at SS and FF: 0, slew and capacitance violations: 56

The 56 electrical misses are long nets of the north row registers and the
ingress, which the first ECO round buffers at their drivers (52 nets). That
round was still running when this record was written, so its result, the
second round, fill, GDS and the sign-off command's own run on the top are
not part of this record. The flat timing over both levels was not run.

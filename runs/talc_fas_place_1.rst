talc_fas place 1
================

The first placement of the top level at full size (``make slice-views
top-place``), around four abstracts of the placed slice (``talc_slice place
1``). The slice's views were written from its placed database with an ideal
clock, since the slice has no tree yet: LEF by ``write_abstract_lef`` and
Liberty at SS, TT and FF by ``write_timing_model``, one corner per session
and from an SDC without a driving cell.

Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL = 1``). Flat synthesis
had merged the two row registers of every broadcast bit into one flop that
drove all four slices, which defeats the row registers of the plan. With the
hierarchy kept, the spine has 12,045 cells and 1,667.6 um\ :sup:`2`
(3,035 flops, 6 clock gates), against the plan's 14,000 cells. The port FIFO
has 6 entries, derived from the hold round trip, where the plan had assumed
about 12.

The die is 478.278 x 312.390 um (1.53 : 1), derived from the slice LEF
(209.142 x 143.91 um), a 48 um spine and an 11.6 um channel between the
upper and lower slices, within the specification's 12 um. The west slices
are mirrored (MY), so all four pin edges face the spine. The spine's 3,035
flops form eight chains: seven of 420 to 421 flops on ``clk`` and one of 85
on ``reg_clk``.

Timing at SS, func mode, ideal clocks, estimated wires, slice arcs from its
placed Liberty::

    worst slack max 72.66
    tns max 0.00

    out_ready (355 ps budget) -> egress enable -> u_egress out_data   72.7 (MET)

The worst paths are the fan-out of ``out_ready`` to the port register's
enables. Paths between the row registers and the slice pins have over 400 ps
of slack in this run; they will be judged again with the slices' routed
views and flat timing.

After placement the spine holds 11,880 standard cells of 1,879
um\ :sup:`2` (taps and fill aside), of which 2,876 (24%) are SLVT.

The picture (``runs/talc_fas_place.png``, written by ``flow/talc_fas/place.tcl``)
shows the spine's registers in clusters beside each slice row and at the two
ends, with the four slices as abstracts.

Not done in this run: clock tree, hold, routing, the power grid's drop, and
timing in ``mbist`` and ``scan_shift`` beyond the constraint checks.

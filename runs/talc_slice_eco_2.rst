talc_slice ECO 2
================

The routed slice of ``make signoff 2`` (commit 4d4898a) failed sign-off on
41 slew pins and one router marker. Both need new wires, so a routing ECO
stage now runs between detailed routing and the Vt-swap ECO
(``eco_route.tcl``, with extraction before and after it). This record is
that stage run on the routed database of ``make signoff 2``, then the rest of
the slice flow, then the whole sign-off run (``talc_slice sign-off 5``,
with ``--record``). The flow from the same routed database is exactly what
commit 3e538e7 builds.

The stage reads the route's SPEF with the test pins released, since the
resizer skips nets that case analysis holds constant while sign-off judges
them in every mode. It found 43 slew and capacitance misses and one marker
net. The misses sat on one net (``net4814``, a BUFx10 driving 99 loads over
long wires), which was split over 11 buffers at the centres of nearby load
groups. The marker net (``gen_collar[4].u_collar.read_data[96]``, a short to
a pin of ``u_memory4`` on M4) lost its wire. Incremental global and detailed
routing of the 19 touched nets took 12 minutes and left no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``talc_slice sign-off 4``
     - ``talc_slice sign-off 5``
   * - Slew pins over 320 ps at SS
     - 36 (worst 340.2 ps)
     - 0 (worst 288.6 ps)
   * - Router markers
     - 1 (Short, M4)
     - 0
   * - Setup at SS
     - -3.4 ps at ``test_so[9]``
     - -3.0 ps at ``test_so[9]``
   * - Hold at FF
     - +11.2 ps
     - +11.2 ps
   * - Clock slew, worst
     - pass
     - 33.4 ps (limit 60)
   * - Port register skew
     - pass
     - 22.9 ps (limit 44.4)
   * - Cell area
     - 4,752.2 um2
     - 4,753.5 um2

``talc_slice sign-off 5`` ends SIGNOFF OPEN, with every check passed but
one slack item, which is listed: the scan output ``test_so[9]`` misses its
355 ps output budget by 3.0 ps in func and mbist. Every cell on that path is
already SLVT, and the Vt-swap stage read +3.5 ps there, so it stopped. One
more routing ECO round with setup repair on failing ports would mend it; it
has not been run. The memory test passes on the final netlist (gatesim, 24
of 24), and both mutant draws meet their bars.

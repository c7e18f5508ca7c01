release_1_2_eco_2: why the slice ECO did not route, and placement that routes
=============================================================================

Trials on the same start as ``release_1_2_eco_1``: a copy of the final slice
of ``make signoff 5`` (release 1.1), the same patched synthesis and the same
patch (1,956 gates and 64 flops in the cones, 968 taps, 377 gates removed).
Each stage ran by hand at four threads with the settings of commit b645e1a,
which adds them to the patch and route stages, each off by default. Router
figures are the markers that ``detailed_route`` counts after each iteration;
the global router's figures are its wire length and total overflow on M2 to
M5.

A control first
---------------

The route stage was run on the start itself, with its fillers taken out and
no patch: the same nets routed again (all but the clock tree and the 2,076
port-path nets), the same layers and adjustments.

.. list-table::
   :header-rows: 1

   * - Database routed
     - Global wire length (um)
     - Router markers by iteration
   * - start, no patch (control)
     - 427,032
     - 16,211, 2,069, 1,337, 137, 19, 5, 5, 0
   * - patch placed at its neighbours' means (as in ``release_1_2_eco_1``)
     - 556,369
     - 30,546, 6,642, 4,777, then as in ``release_1_2_eco_1`` (1,079 after
       ten)

The route stage itself is sound: on the start it converges in eight
iterations, as release 1.1's own route did (15,116 to 0 in seven). The patch
adds 9% to the half-perimeter wire length of the slice (343,159 to
377,868 um) but 30% to the global router's wire length, and after iteration 1
the markers sit where the patch put its cells: 1,582 of 6,642 in the two
10 um bins at x 60 to 80 um, y 10 to 20 um, where the new cells took 19 and
21% of the bin area and raised it to 73 and 72%. The cones were placed at
the means of their neighbours and legalised into the free sites nearest to
them, so each output's adder and multiplexers packed into a few bins and their
wires detoured around each other.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Change (patch as above unless named)
     - Result
   * - wires kept for the clock tree only (port paths routed again)
     - 28,923, 6,472, 4,647, 2,249, 1,631, 1,267, 1,159, 1,039, 1,002, 985,
       951, 920 markers: no better
   * - no wires kept
     - 29,326 markers at iteration 0: no better
   * - two sites of padding on each new cell
     - new cells abutted on both sides fell from 651 to 4; 30,444 markers
       at iteration 0: no better
   * - new cells (not taps) moved out of 10 um bins above 60% to the nearest
       bin below it, before legalisation
     - setup -42.3 ps after repair; global overflow 44, 36,072 markers at
       iteration 0: worse
   * - only new cells with more than 40 ps of setup slack moved so, after
       the first repair, then repaired again
     - setup +12.6 ps; global overflow 62 (bin centres) and 190 (points
       drawn across the bin), 35,384 markers: worse, since the moved cells'
       wires grew longer
   * - global routing capacity halved on M2 to M4 over the crowded area
     - global overflow 22,873: far worse
   * - layer adjustments 0.5, 0.35, 0.15, 0.10 on M2 to M5
     - global route had not ended after 15 minutes; stopped
   * - signals allowed on M6, inside the slice's own abstract
     - 16,822 markers at iteration 0, but the specification's routing limit
       for the slice is M5, so this is not open to the ECO; stopped
   * - no taps (new loads on the start nets)
     - setup -938 ps before repair, and repair stopped on a start net that
       it may not touch (ODB-0372)
   * - a smaller patch: start nets taken by complement through an inverter,
       at any depth (1,470 cells and 521 taps)
     - routed to 0 markers in twelve iterations (24,635, 3,759, 2,628, 605,
       340, 130, 66, 31, 31, 1, 1, 0), but setup -120.3 ps after repair: the
       deeper start nets arrive late. Four levels deeper at most: 1,640 cells
       and 584 taps, setup -93.4 ps. Deeper only where the start net arrives
       by 400 ps: 1,860 cells, too few fewer to matter
   * - the read multiplexer of release 1.1 kept as a net of its own in the
       patched RTL (``keep``), the new register ORed in behind it
     - 1,911 cells against 1,956: the start has no such net, so the cone
       does not stop there; the RTL patch stays as it was
   * - taps moved to the start pin nearest their loads, then every new cell
       placed by ``global_placement -routability_driven -density 0.65`` with
       the start locked, then legalised
     - half-perimeter wire length 364,594 um (13,274 less), global wire
       length 468,350 um (+10% on the control); setup -3.8 ps on 3 endpoints
       and hold +13.2 ps after repair on placement estimates; routed (below)

Pictures of the two patched databases before routing, with the ECO's cells in
green over the start, drawn by ``flow/eco/eco_picture.py`` from a DEF of each
(memories blue, M5 and M6 straps): ``talc_slice_eco_means.png`` with the cones
at their neighbours' means, in streaks along the output controllers, and
``talc_slice_eco_placed.png`` after the global placement, spread over the
left half of the logic band.

The last is the flow's now (plan, section Release 1.2 ECO): placement that
weighs wire length against density sets the patch's cells where their wires
are short, which neither the means nor spreading by bins did.

::

    [INFO DRT-0199]   Number of violations = 21772.
    [INFO DRT-0199]   Number of violations = 3590.
    [INFO DRT-0199]   Number of violations = 2567.
    [INFO DRT-0199]   Number of violations = 546.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 129.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 16.

Iterations 11 to 28 left 6, 6, 6, 6, 5, 5, 5, 3, 3 and then 2 markers
from iteration 20 on, when the run was stopped. At iteration 18 they sat on M4
between the supply vias of one M5 strap pair at x 76.4 to 76.7 um, y 8.6 to
10.8 um (shorts and spacing to VDD and VSS). So the route stage (commit 3ea45fb) now stops the router after 15
iterations and, while markers remain, routes again the nets of the markers and
the signal nets of every cell within 3 um of them, globally and in detail, up
to three rounds. The same placement under that stage (``make eco-slice`` on the trial's
patched database) repeated the trial exactly: global route 682,328 of
2,167,881 track units with no overflow, and 21,772, 3,590, 2,567, 546, 193,
129, 87, 71, 71, 16, 16, 6, 6, 6 and 6 markers in iterations 0 to 14. Its
first marker round routed 443 nets again; global routing of them ended
without error, and detailed routing was at iteration 0 of that round (929
markers at 40% of the design) when this record was written, so whether the
rounds clear the last markers is not known yet.

Not run here
------------

The trial's patched database was placed and repaired by commit b645e1a with
the global placement (density 0.65) and the taps near their loads, which is
what the patch stage of commit 3ea45fb does (1,956 gates and 64 flops, 968 taps, 59 repair cells: 3,047 cells
added, 377 removed; both 32-flop segments joined chain 2, which grew from 488
to 552 flops, the others unchanged). The scan shift check passed on it
(``make check-scan-slice`` on the patched database, 10 of 10 chains); the
equiv and frozen checks were not run again on it, and the post-route timing,
finish, views, view comparison, flat timing and both ECO sign-off runs have
no result on it yet. The setup miss of -3.8 ps on placement estimates
(``gen_output[0].u_output.cutover_timestamp[29]``, launched 34 ps later than
it is captured, through a start path that already arrives at 774 ps) is for
the post-route timing stage to settle; it has not been seen after routing.

release_1_2_eco_3: the last markers of the slice ECO's route
=============================================================

Record ``release_1_2_eco_2`` left the route stage of commit 3ea45fb on the
trial's patched database at 6 markers after its 15 iterations, with its first
marker round still routing. This record runs that stage to the end of its
first round, finds why the round cannot clear them, and tests the change that
commit 62198d7 makes to the rounds. Every run here used four threads on the
trial's patched database of ``release_1_2_eco_2`` (a copy of ``make signoff
5``'s slice patched under commit b645e1a), unless named otherwise.

The six markers
---------------

The route stage ran again with one line added after its 15 iterations, which
wrote the database to a file of its own (``3_route_main.odb``); everything else
was commit 3ea45fb's stage. Global route and iterations 0 to 14 repeated the
trial exactly (21,772, 3,590, 2,567, 546, 193, 129, 87, 71, 71, 16, 16, 6, 6,
6 and 6 markers), and so did the last six:

::

    Short           net4635 - VDD           M4  (76.580, 9.984) - (76.684, 10.002)
    Short           net5066 - VSS           M4  (76.388, 10.800) - (76.492, 10.812)
    Short           VDD - eco_net_19050_    M4  (76.580, 8.898) - (76.684, 8.904)
    Metal spacing   net4616 - VDD           M4  (76.580, 10.542) - (76.684, 10.560)
    Metal spacing   net5138 - VSS           M4  (76.388, 9.732) - (76.492, 9.744)
    Metal spacing   VSS - net8568           M4  (76.388, 8.616) - (76.492, 8.628)

Each box is the M4 pad of a via stack under one M5 strap pair: the slice's
straps stand in pairs every 5.4 um, VSS at 0.78 to 0.90 um and VDD at 0.972 to
1.092 um from the pitch, and the boxes are 0.104 um wide around the straps at
76.44 and 76.63 um. A listing of the cells within 2 um of them on the patched
database showed 17 new cells on the two strap columns (taps and gates of the
copied comparators), five of them, ``eco_34703_``, ``eco_34704_``,
``eco_34705_``, ``eco_34631_`` and ``eco_34765_``, under the pair in the rows
of the markers (y 8.9 to 11.1 um), between start cells of slot 0's entry
timestamps. The start alone routes there without markers (control of
``release_1_2_eco_2``), so the new cells' pins under the via stacks, not the
through traffic, are what the router cannot reach around.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round after the 15 iterations
     - Nets routed again
     - Markers, iteration by iteration
     - Outcome
   * - commit 3ea45fb: the markers' nets and the signal nets of cells within
       3 um, globally and in detail
     - 443
     - 6 at the end of the round
     - same six markers; the second round routes the same nets from the same
       state and was stopped
   * - the same, after the 17 new cells on the strap columns within 3 um of
       the markers moved to the nearest free site off both straps (within
       1 um up or down and 4 um across; moved 0.05 to 2.27 um); port-path
       nets keep their wires
     - 443
     - 3,284, 322, 245, 27, 4, 4 and 0
     - clean in one round, about 18 minutes beside two other runs

The second row ran first as a trial script on ``3_route_main.odb``, then as
the procedures of commit 62198d7's route stage, cut from the stage and run
on the same database, with the same markers, moves and figures. Only new cells
move, so the frozen placement check is not touched; the moved cells' nets are
among those routed again, and the post-route timing stage repairs on the
extracted wires after them.

The clean-checkout runs
-----------------------

A clean-checkout ``make signoff`` of commit 7d65e55 (the route stage of
3ea45fb) was started first. Its patched slice is not the trial's: the same
counts (2,020 patch cells with 64 flops, 968 taps, 3,047 cells added with
repair, 377 removed), but a different global placement, so that setup after
repair on placement estimates read +11.2 ps where the trial's read -3.8 ps,
hold +13.2 ps in both, and the global router's wire length was 465,012 um
against 468,350. Its detailed route went 21,953, 3,569, 2,428, 484, 200 and
84 markers in iterations 0 to 5, where the trial had 546, 193 and 129. Commit
62198d7 differs from 7d65e55 in the route stage only, so its clean-checkout
run has the same patched database as 7d65e55's.

The two clean-checkout runs gave different patched databases from the same
start and the same ``patch.tcl`` (identical files in both), whereas record
``release_1_2_eco_2`` had seen the route stage repeat a run exactly from one
patched database. Both patch logs agree line for line up to the global
placer's first iteration and part there (half-perimeter length 361,014 and
361,028 um), and setup after repair read +11.2 and +6.6 ps. Runs of the patch
stage on the dev copy of the start narrowed it down:

.. list-table::
   :header-rows: 1

   * - Patch stage runs, two each
     - First iteration of global placement
     - Outcome
   * - one thread for the global placement
     - 361,031 and 361,044 um
     - differ
   * - without its initial placement (``-skip_initial_place``)
     - 361,036 and 361,029 um
     - differ
   * - the stage unchanged, under ``setarch -R`` (no address randomisation)
     - 361,038 and 361,038 um
     - logs equal, and the patched databases, cell lists and scan chain
       reports equal byte for byte

So the placer's result depends on the order of pointers, not on threads.
Commit fa62397 runs every ECO stage under ``setarch -R``. The runs of commit
7d65e55 and 62198d7 above predate it, so each of them has a placement of its
own.

Rounds on the clean-checkout placements
---------------------------------------

Both clean-checkout runs reached detailed routing; neither ended clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Iterations 0 to 14
     - Rounds
   * - ``make signoff`` of 7d65e55 (plain rounds)
     - 21,953, 3,569, 2,428, 484, 200, 84, 50, 46, 46, 10, 8, 8, 8, 8, 8
     - 709 nets each round: 9, 9 and 9 markers; the stage ended with a
       warning of 9 router violations and the run went on
   * - the same patched database under 62198d7's rounds (a copy, run by
       hand)
     - as above, 8 markers
     - round 1 moved 14 new cells and ended at 12 markers; round 2 found no
       new cell on a column near them; stopped in round 2
   * - ``make signoff`` of 62198d7
     - 21,387, 3,499, 2,412, 586, 198, 129, 106, 76, 59, 59, 39, 36, 36, 5, 5
     - round 1 moved 19 new cells and ended with the same 5 markers; round 2
       found no new cell on a column; stopped in round 2

In all three placements the last markers sit in one place: x 76.1 to 76.7 um,
y 7.9 to 11.3 um, under the strap pair at 76.38 to 76.69 um, among the start
cells of slot 0's entry timestamps. In the placement of 62198d7 they are M2
shorts between start nets (``_17717_``, ``_17719_``, ``_17720_``) and M2 and
M4 shorts of new nets; moving the 19 new cells left the same five markers, so
there the new cells under the straps are not the cause. In the placement of
7d65e55 two more sit on the right edge of memory 2 (x 78.15 um; its
``read_data`` pins 77, 107 and 124 against the macro's own shapes and VDD).
Release 1.1's own route is clean on the same start cells, whose nets the ECO
route stage routes again. So moving new cells is not enough, and the markers
point at routing the start's nets again in that area, not at the new cells
alone.

Post-route timing
-----------------

The run of 7d65e55 went on past its markers, so its later stages show what
routing every signal net again does to timing. Its timing stage, on the
extracted route at SS with the flow's margins, read -221.5 ps setup on 166
endpoints (hold +4.5 ps at FF); its five rounds of Vt swaps took 454 cells to
SLVT and left -186.6 ps on 40 endpoints, and one hold buffer took hold to
+7.1 ps. The patch had read +11.2 ps on placement estimates. A separate
``sta`` session on its final database and final SPEF, without the flow's
margins, listed 37 endpoints under zero:

* 29 are ``cutover_timestamp`` flops of the new logic, up to -110.9 ps
  (``gen_output[1].u_output.cutover_timestamp[27]``);
* ``wd_in[124]`` of memories 6 and 7, -135.0 and -136.6 ps, and
  ``addr_in[7]`` of memory 7, -9.2 ps: start paths. The worst starts at
  ``gen_slot[3].u_slot.delay_valid`` and runs through the start cell
  ``_48693_`` (AO21x1, SLVT), which drives 41.2 fF with a 360 ps slew
  (278 ps of delay) to ``place4076``, 38 um away, placed as in release 1.1;
* four more start endpoints (``u_egress.delay_timestamp[3][13]/SI`` at
  -40.7 ps among them).

Release 1.1 met setup on every one of these start paths with its own wires.
The route stage's global router runs without timing (GRT-0300, critical nets
0%), so a start net that had its layers and route from the timing-driven
flow gets whatever the congestion leaves it, and the timing stage may only
swap a start cell's Vt. That is a second reason, beside the markers, to route
fewer start nets again.

The rest of the first run
-------------------------

``make signoff`` of 7d65e55 ran on after the markers and the timing misses.
Its slice sign-off did not start: ``signoff`` refused ``--record`` together
with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), and so did the top's. The Makefile
now records each ECO level in one run and applies the release bars in a
second.

The view comparison failed on 3,037 arcs: every interface group at every
corner moved over its limit. At SS the clock insertion rose 9.53 ps (limit
5), hold of the slice inputs lost up to 17.67 ps (``bist_*``) and 26.79 ps
(``test_*``), setup of the outputs up to 20.71 ps (``regbus_*``), and the
``test_*`` pins up to 97.41 ps of setup; output pin capacitance changed by up
to 2.95 fF on ``egress_*``. The port paths kept their wires, so these moves
come from the clock tree's new loads and from the neighbours of kept wires,
all routed again, which the route stage had been expected to leave at a few
picoseconds. Under finding E3 of the design review this alone stops the ECO
as built: the boundary must stay within the limits, and routing every start
net again moves it.

Own checks on the ECO data, as that run left them: scan shift PASS (10 of 10
slice chains, 48 of 48 top chains), four-state PASS, SLVT share PASS, outline
PASS; the SRAM slack, clock tree and flat timing checks FAIL, because the
top's sign-off that writes their parasitics did not run (they report the
missing files rather than pass). The drop maps failed for the same reason.

A ``signoff run`` of ``signoff/talc_slice_eco.toml`` by hand on that run's
ECO slice (without ``--record`` or ``--release``) had passed lock, size,
structure, design, placement, frozen (6 of 6: no start cell moved or
resized), lvs, grid and macros when this record was written; its timing,
drc, equiv and the rest were still running.

Trials on the next route
------------------------

Run on that run's patched database (four threads):

* Start wires kept, only the patch's 4,117 nets without wires routed
  globally: 56 gcells of overflow, each by one track. Routing again the 2,314
  start nets whose guides lie within 1 um of those gcells left the same 56,
  which points at the cells' own pin access under the straps rather than at
  start wires passing through (the nets were chosen by their guides, not by
  their wires).
* ``repair_timing -setup`` after routing, with every start cell
  ``dont_touch`` and the port nets kept: OpenROAD stopped with signal 11 in
  its first pass (WNS -186.6 ps, 50 endpoints). Not pursued further here.
* The patch stage with every new cell on a strap column moved off it after
  the last legalisation (432 of 455 moved; setup -4.0 ps after repair on
  placement estimates), then the route stage: iteration 0 ended at 21,697
  markers, and the run was still routing when this record was written.

Not run here
------------

The equiv check and the gate-level simulation on an ECO netlist, both ECO
sign-off runs under the Makefile as it now stands, and any route that keeps
the start's wires to detailed routing. Release 1.2 is not signed off.

Talc-FAS releases
=================

Release 1.3, in progress
------------------------

Release 1.3 is a new implementation of both levels from ``rtl/``. The RTL is
release 1.1's with ``CUTOVER_TIMESTAMP`` at offset ``0x2C`` of each output
(interface specification, sections Output registers, Cutover timestamp and
Where requests meet) and eleven repairs, each with a bench case in a default
run that failed before it (verification plan, section Design failures):

* a forced cutover holds the current slot's posts from the frame start that
  it takes, and in the first cycle of the arm, so that frame start leaves
  once, also when the ``CUTOVER`` write meets its store;
* a forced cutover keeps the current packets stored before its frame start
  and sends them ahead of it;
* a write of ``PENDING_SOURCE`` while the old current slot keeps those
  packets leaves the slot's write position behind them, so the next source
  does not overwrite them;
* the reserves end a search from its fifth cycle, so a frame start stored
  before the search is found;
* a takeover, a forced and a matched cutover complete during back-to-back
  one- and two-word packets;
* an output that returns to a slot still being read waits to post until the
  slot's posted packets are read;
* a memory test sends the packets that the outputs have committed to before
  it clears the slots;
* a slice posts its next packet in the cycle that takes the grant, so one
  slice carries one word per cycle with 5-word packets;
* ``BIST_STATUS`` sets done and pass at one edge;
* the register port takes the main reset from one ``reg_clk`` flop.

Pins, outline, budgets and clocks are release 1.1's. The flow changes are
the slice routing ECO's second attempt after a stop on a pin without an
access point, the memory margin in the slice's clock-tree and
global-route repairs (run record ``make_signoff_6``), the routing ECO's
second round after the Vt swap (run record ``make_signoff_13``), and the
slice's electrical repair before its global route, since the installed
OpenROAD aborted the incremental reroute of a net that that repair added on
routed estimates (run record ``make_signoff_15``), and the global route in
resistance-aware mode with only new and resized cells moved by legalizing
after repair (run record ``make_signoff_16``), and a routing repair stage
after the second routing ECO, which keeps M3 and M5 out beside each memory
side that still has a router marker and routes the nets there again (plan,
section Floorplan). One fault is open (plan, section Open weaknesses):
packets behind a long packet of one output wait in descriptors, so
throughput there depends on the depth (failing case ``long_packet_queue``).

``make signoff`` builds release 1.3 as it built release 1.1, with
``--record`` at both levels. Its layout is that of ``make signoff 18`` (run
record ``make_signoff_18``), made in two parts in one build folder: a clean
checkout of commit d0fcbca built the slice, whose sign-off failed slack
alone, and the same checkout moved to commit 7a1f57a, which adds the
slice's last Vt-swap stage, rebuilt the slice from its routing repair on and
then everything after it. ``talc_slice`` read SIGNOFF PASS with 28
checks (setup +0.5 ps at SS, hold +8.0 ps at FF). The top's sign-off run
had passed every check that had ended, and its design-rule check had not
ended when this was written, so release 1.3 is not yet signed off. The
README, section Status, gives the figures.

Release 1.2, not signed off
---------------------------

Release 1.2 was to add ``CUTOVER_TIMESTAMP`` as a functional ECO on the
layouts of release 1.1 (plan, section Release 1.2 ECO), with the RTL, bench
and model changes as patches in ``eco/`` and its own sign-off configurations
``signoff/talc_slice_eco.toml`` and ``signoff/talc_fas_eco.toml``. Three run
records follow it. The first, ``release_1_2_eco_1``, passed the equiv,
frozen and scan shift checks on the patched slice, and its detailed route
stalled near 1,000 markers. The second, ``release_1_2_eco_2``, placed the new
cells by routability-driven global placement around the locked start, under
which detailed routing fell from 21,772 to 2 markers. The third,
``release_1_2_eco_3``, ran two clean-checkout ``make signoff``\ s: the route
stage, which routes every start signal net again, ended with 9 and 5 markers
at one spot under a supply strap pair, and the first run, which went on,
missed setup after routing (-186.6 ps at SS after Vt swaps) and failed the
comparison of its views with release 1.1's on 3,037 arcs.

Release 1.3 takes the register in a new implementation instead. The ECO's
patches and scripts stay in the tree outside the build and CI, and ``make
signoff`` at commit 9e5d1ab runs them.

Release 1.1
-----------

Release 1.1 is commit aad9961. A clean checkout of it went through ``make
signoff`` in one piece (``make signoff 5``, recorded in the runs table and in
``runs/signoff.csv``): both levels from RTL to GDS, the whole sign-off run of
each level, the project's own checks and the hand-off views. It replaces
release 1.0 (commit 86dc4e0, ``make signoff 3``), whose levels signed off but
whose own flat checks missed at the boundary between them.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS
     - Hold at FF
     - Static drop, VDD and VSS
   * - ``talc_slice``
     - SIGNOFF PASS, 28 checks passed
     - +13.5 ps
     - +4.2 ps
     - 0.52% and 0.44% (limit 1.0%)
   * - ``talc_fas``
     - SIGNOFF PASS, 29 checks passed, the slice's verdict included
     - +53.1 ps
     - +5.1 ps
     - 0.82% and 1.10% (limit 1.5%)

The sign-off command is the installed ``signoff``. The checks that it marks
not applicable are frozen, antenna (ASAP7 has no antenna rules), rebuilt,
faults and record, and levels at the slice, which holds no hardened block.
The top's crossings check takes the ``test_si`` pins that feed the slices on
the reason in its configuration, and prints that entry as not verified.

Own checks
^^^^^^^^^^

The project's own checks cover what the command does not measure (section
Targets of the README lists each against its bound). All pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 58 chains
     - pass
   * - four-state run
     - pass
   * - SLVT share
     - pass: slice 7.9%, top 18.5%
   * - SRAM path setup slack
     - pass: 77.8 ps (an estimate on the typical-only memory view)
   * - clock insertion and skew over both levels
     - pass: 502.7 ps at SS and 348.8 ps at FF at the latest sink; skew
       54.7 ps at SS and 66.3 ps at FF
   * - flat timing over both levels, every mode at SS and FF
     - pass: setup +13.5 ps and hold +4.2 ps, both inside the slices
   * - outline and channels
     - pass: channels 11.61 um, slice utilization 53.5%

Changes since release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

* Every slice input drives one buffer beside its pin (plan, section Slice
  ports and timing).
* The spine's clock delay is chosen by the skew at SS and FF together (plan,
  section Clocks).
* The top's repair stages add the slice view's missing 5% derate to checks
  captured inside a slice (plan, section Repair margins).
* No setup check from ``test_si`` in func and mbist at the top, with the
  pins that feed the slices listed as a static crossing (plan, section Timing
  exceptions).

The RTL is that of release 1.0.

Open items
^^^^^^^^^^

``signoff/pending`` lists nothing. The weaknesses that remain written down
are in the plan, the verification plan and the integration notes: among
them, the memories have a typical view only, so every memory path figure is
an estimate; no ATPG was run; and the slice's routing ECO has no retry for a
stop on pins without an access point, which no run has needed so far.

Rebuilding
^^^^^^^^^^

From a clean checkout of the release, with the installed tools that the
README names::

    make signoff
    make views

``make signoff`` took 170 minutes in ``make signoff 5``, on 4 threads for the
flow and 5 cores for each sign-off run, and ends with the views. ``make views`` alone rebuilds the hand-off views from the final
databases without running the flow. The integration notes list every view.

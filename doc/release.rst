Talc-FAS releases
=================

Release 1.2, in progress
------------------------

Release 1.2 adds ``CUTOVER_TIMESTAMP`` at offset ``0x2C`` of each output
(interface specification, sections Output registers, Cutover timestamp and
Where requests meet) as a functional ECO on the layouts of release 1.1 (plan,
section Release 1.2 ECO). Nothing else changes at the ports: pins, outline,
budgets and clocks are release 1.1's.

* ``rtl/``, ``tb/``, ``model/`` and the flow scripts of both levels are
  release 1.1's. The RTL, bench and model changes are patches in ``eco/``,
  applied by ``make eco-sources`` to a copy under ``build/eco/src``.
* ``make signoff`` builds release 1.1's layouts, copies their final
  databases to ``build/eco/start``, runs the slice ECO (``make eco-slice``),
  writes its views to ``build/eco/talc_slice/views``, compares them with
  release 1.1's (``make eco-views-compare``), streams release 1.1's top again
  with the ECO slice (``make eco-top``), and then runs
  ``signoff/talc_slice_eco.toml`` and ``signoff/talc_fas_eco.toml`` with
  ``--record --release`` and the project's own checks on the ECO's data.
* Release 1.1 alone is rebuilt by ``make slice-final``, ``make slice-views``
  and ``make top-final`` from the same checkout, judged by
  ``signoff/talc_slice.toml`` and ``signoff/talc_fas.toml``, or by ``make
  signoff`` on a checkout of commit aad9961.

Release 1.2 is not signed off yet. The first trial of the slice ECO on
release 1.1's slice has the run record ``release_1_2_eco_1``: its patched
database passed the equiv, frozen and scan shift checks, and its detailed
route stalled near 1,000 markers around the patched output controllers. The
second, ``release_1_2_eco_2``, traced that to the patch's placement and
replaced it with routability-driven global placement of the new cells around
the locked start (commit 3ea45fb), under which detailed routing fell from
21,772 to 2 markers and the scan shift check passed. The third,
``release_1_2_eco_3``, ran clean-checkout ``make signoff`` of commits 7d65e55
and 62198d7: the route stage, which routes every start signal net again,
ended with 9 and 5 markers at one spot under a supply strap pair, and the
first run, which went on, missed setup after routing on new and on start
paths (-186.6 ps at SS after Vt swaps) and failed the view comparison on
3,037 arcs. Neither was signed off. ``make signoff`` now records each ECO
level in one sign-off run and applies the release bars in a second, since
``signoff`` takes ``--record`` and ``--release`` only apart. The ECO
stages now run without address randomisation (commit fa62397), since the
patch's global placement had changed from run to run.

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

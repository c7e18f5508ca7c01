checks 5
========

Trial of the boundary fixes before ``make signoff 4``: the top's stages from
placement to its third ECO round with the flow of commit c5fdb4d, then the
project's clock tree and flat timing scripts on the result. Not a sign-off
run. The top was built in a scratch folder from the placed top of
``make signoff 3`` and that run's slice views. Its parasitics are the flow's
own extraction of the third ECO round, read at both corners.

What the flow changed against ``make signoff 3``:

- the spine's delay stages chosen by the larger of the two corners' skews
  (plan, section Clocks): 7 stages kept, estimated 86.5 ps at SS and 84.3 ps
  at FF, where ``make signoff 3`` kept 5;
- captures inside a slice with 5% of the view's latest insertion added to
  their clock uncertainty in the repair stages (plan, section Repair
  margins): 20.2 ps for hold and 43.0 ps for setup;
- no setup check from ``test_si`` in func and mbist (plan, section Timing
  exceptions).

Top stages, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - clock tree
     - +20.6 ps, 3,371 hold buffers
     - +14.8 ps
   * - global route
     - +17.9 ps, 4 hold buffers
     - +10.0 ps
   * - third ECO round
     - +36.8 ps
     - +9.5 ps

Flat, with the slice of ``make signoff 3`` (its final netlist and sign-off
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, SS
     - pass: insertion 446.1 to 520.7 ps midway, 551.0 ps late, skew 74.7 ps
       (``make signoff 3``: 89.2 ps)
   * - clock tree, FF
     - pass: insertion 287.8 to 376.2 ps midway, skew 88.4 ps
       (``make signoff 3``: 115.0 ps)
   * - flat timing, func and mbist, SS
     - pass: setup +31.7 ps inside the slices, +72.3 ps at the top; hold
       +10.4 ps
   * - flat timing, func and mbist, FF
     - pass: hold +8.8 ps inside the slices, +9.5 ps at the top
   * - flat timing, scan_shift, SS and FF
     - pass: setup +666.5 ps, hold +8.8 ps

The ``test_si`` setup miss and the ``bist_addr[5]`` hold misses of
``make signoff 3`` are gone, and no boundary path is among the worst.

A second run of the same scripts put the slice of ``make signoff 4`` (its
flow netlist and flow extraction, with the input buffers at its pins) under
this top. Inside the slices, flat timing read the same hold as the slice's own
run, +4.2 ps at FF, and setup +13.5 ps at SS. The top's own ports read -2.5 ps
of hold at SS on ``test_si[4]``, because the port budgets count from the mean
clock arrival of all registers, which the new slice moved, and this top was
not built against it. That mixed pair is not a design, and its port figures
decide nothing.

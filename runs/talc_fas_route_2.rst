talc_fas route 2
================

The top level again from placement to the finished database (``make
top-route``, then the fill stage and ``make top-timing``), with the fixes
that ``talc_fas route 1`` called for. It still reads the views of the trial
slice tree, since the slice has no routed database yet, so every figure is an
estimate in that sense. The slice GDS is missing too, so ``6_final.gds`` was
not written.

Changes against route 1
-----------------------

* The clock tree stage runs ``repair_clock_nets -max_wire_length 100`` on
  the spine's tree before the trunk goes in. It found the one long run, from
  the pin to the root of the register tree, and put two buffers on it::

      [INFO RSZ-0047] Found 1 long wires.
      [INFO RSZ-0048] Inserted 2 buffers in 1 nets.

* The delay buffers ahead of the spine's tree are counted against the slice
  pins' arrival as it is after each buffer. In route 1 the target was read
  once, while the root still drove the long run, and the spine ended about
  20 ps later than the middle of the slices' range.
* The ECO repairs slew and capacitance as well as timing, and buffers every
  net whose extracted slew is within 5% of the limit beside its driver
  first, because the resizer sizes new wires by a wire load model once a
  SPEF is loaded (``EST-0027``). It runs in two rounds, each on its own
  extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
   * - clock tree, estimated
     - +6.0 ps
     - +2.8 ps (-59.1 ps and 2,086 endpoints before repair)
     - 3,259 hold buffers
   * - global route, estimated
     - +16.8 ps (-56.0 ps before repair)
     - +10.1 ps
     - no overflow, 225,317 um
   * - detailed route, extracted
     - +7.1 ps
     - +0.4 ps, shift paths included
     - 0 router violations, 24 slew and capacitance violations
   * - ECO round 1, extracted
     - +7.4 ps
     - +3.9 ps
     - 61 nets buffered at the driver, 35 hold buffers, 1 slew violation
   * - ECO round 2, extracted
     - +7.4 ps
     - +5.1 ps
     - 14 nets buffered, 5 hold buffers, 1 slew violation

The detailed route took 16.6 minutes and 18 passes (4,826, 1,029, 827,
44, 15, 15, then 1 for eleven passes, then 0). The incremental routes of
the two ECO rounds took 4.6 and 3.7 minutes and ended with no marker.

Against route 1, no endpoint failed on the extracted route, where route 1
had 306 and needed 644 hold buffers and three threshold swaps. The worst
slew in the ``clk`` tree at SS went from 198.9 ps at the register tree's
root to 82.3 ps at one of the new repeaters on the long run, then 75.3 ps
at a row tap.

Figures of the finished top (func mode, extracted, SS and FF; ``mbist``
gives the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup path
     - +7.4 ps, ``out_ready`` fan-out to ``u_egress/out_keep[13]``
   * - worst hold path
     - +5.1 ps, ``u_egress/out_data[120]``
   * - slice clock pins, late arrival at SS
     - 231.2 to 236.8 ps (FF 135.1 to 139.1)
   * - spine registers, late arrival at SS
     - 474.7 to 512.8 ps, mean 490.5 (FF 246.3 to 288.1)
   * - slice sinks, pin plus 198.6 to 317.0 ps
     - 429.8 to 553.8 ps
   * - largest insertion over both levels
     - 553.8 ps (limit 595)
   * - spread over all sinks of both levels
     - 124.0 ps (limit 100), 118.4 ps of it inside the trial slice
   * - spread of the top's own registers
     - 38.1 ps at SS
   * - spine cells
     - 16,013 (2,260 um\ :sup:`2`), 3,327 of them hold buffers
   * - SLVT share
     - 18.8%

The spine's registers sit 1.3 ps from the middle of the slices' range. The
spread over both levels is over the limit only through the trial slice's own
spread, and it has to be measured again on flat timing with the routed slice.

What failed or was not checked
------------------------------

* One pin is still over the slew limit: ``u_spine/g_row[1].u_row/_1380_/A``
  at 331.8 ps against 320 ps. Each ECO round moves the violation to another
  long row-register net (``_1408_``, then ``_1481_``, then ``_1380_``),
  because its reroute changes the coupling of its neighbours. More rounds
  would not converge. Global route repairs with a 10% slew margin, which
  the extracted wires of those nets overrun, and the next run should give it
  about 20%.
* ``scan_shift`` fails setup on 196 endpoints (worst -1,964.8 ps). All of
  them start at ``rst_n``: with ``test_mode`` at 1 the reset synchronisers
  are bypassed, so the 888 ps bound that the constraints put on ``rst_n``
  now covers combinational paths to the port registers and ``csr_ack``, and
  the output delays still count on top. The bound in the scan shift
  constraints needs the shift period and a written reason. Hold in
  ``scan_shift`` is +1.0 ps.
* ``6_final.gds`` was not written, since the slice GDS does not exist yet.
  The stream step itself ran on this DEF with the slices left empty, and
  every metal and via layer came through with the platform's layer map.
* Not run: clock slew at TT against sign-off's 60 ps (the worst at SS is
  82.3 ps), flat timing of both levels, the power grid's
  drop, DRC and LVS, and the top against the routed slice's views.

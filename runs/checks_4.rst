checks 4
========

``make -k checks``, the project's own scripts, run twice: at the end of
``make signoff 2`` on its outputs, and again on the final data (the slice of
``talc_slice ECO 2`` with ``talc_slice sign-off 5``, the top of ``make
signoff 2`` with that slice merged, ``talc_fas sign-off 5``). The second run
took 19 minutes. Each script still fails on its bad input (``make
checks-bad``, last run for ``checks 2``; the scripts have not changed since).

.. list-table::
   :header-rows: 1

   * - Check
     - ``make signoff 2``
     - final data
   * - scan shift, every chain
     - pass, 10 slice chains (488 to 489 flops), 48 top chains (85 to 489)
     - pass, the same
   * - four-state RTL run
     - pass, 405 samples, none unknown
     - pass
   * - SLVT share
     - slice 6.7%, top 18.4%
     - slice 6.8%, top 18.4%
   * - memory path setup slack at SS
     - 76.4 ps
     - 76.5 ps
   * - clock tree, SS
     - pass: insertion 402.1 to 470.1 ps midway, 500.5 ps late, skew 68.0 ps
     - pass: 402.3 to 470.4 ps, 500.9 ps late, skew 68.1 ps
   * - clock tree, FF
     - pass: skew 78.5 ps
     - pass: skew 78.8 ps, 348.6 ps late
   * - flat timing, func and mbist, SS
     - fail: setup -57.2 ps on 3 ``test_so`` outputs, hold +21.9 ps
     - fail: setup -57.2 ps (TNS -136.8 ps) on 3 ``test_so`` outputs, +16.8
       ps inside the slices, hold +21.8 ps
   * - flat timing, scan_shift, SS
     - pass, setup +668.8 ps
     - pass
   * - flat timing, every mode, FF
     - pass, hold +2.3 ps
     - pass, hold +2.4 ps, setup +87.8 ps
   * - outline
     - pass
     - pass: channels 11.61 um, slice utilization 53.8%, 35,190 slice cells
       and 16,310 top cells as placed, 157,070 over both levels

Both clock checks pass for the first time. The slice's timing views now
carry its wire parasitics, so the top's tree was balanced against the
slice's real insertion (233 to 312 ps at SS), and the spine's registers no
longer arrive 140 ps ahead of the slices' flops. Flat hold, which missed by
56.8 ps in ``checks 2``, is now positive everywhere.

The only miss left is setup on three scan outputs in func and mbist, where
scan data is undefined but still held to the 355 ps outside budget. The
path runs from the last flop of a slice chain to ``test_so[16]`` across the
top. The top's own run, through the slice view, passes it. Flat timing
counts the budget from a reference register picked over both levels, and
times the top wire from the slice's internal driver, which adds up to 70 ps
on these long nets. It stays listed in ``signoff/pending``.

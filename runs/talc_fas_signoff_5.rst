talc_fas sign-off 5
===================

The whole ``signoff run signoff/talc_fas.toml`` on the top's layout of
``make signoff 2``, with the slice of ``talc_slice ECO 2`` in its place: the
slice's views were written again from its final database, and the top's GDS
was streamed again with the new slice GDS merged four times. The top's own
cells and wires are those of ``make signoff 2``. 4 cores, 64 minutes, most of
it in drc.

.. code-block:: text

   OPEN  ir           0 of 2     VDD 3.86% (27.0 mV at u_slice2), VSS 3.60% (25.2 mV at u_slice0), at most 1.5%
   OPEN  levels       0 of 1     the slice's own run is open on test_so[9]
   PASS  lock size structure design equiv placement crossings grid lvs rtl power macros
         parasitics electrical corners slack bench clocks constrained exceptions sdc routing
         coverage gatesim mutants drc goals record
   N/A   frozen antenna rebuilt faults
   SIGNOFF OPEN talc_fas (not signed off): 28 passed; open: ir, levels

Setup at SS is +0.001 ps and hold at FF +2.8 ps, both read through the
slice's Liberty views. Setup has no margin left: the worst path is within a
femtosecond of its bound, and flat timing (``checks 4``) reads the scan
outputs 57.2 ps worse. The record check passed on every figure against
``make signoff 2``. Power is 208.0 mW. drc ran on 308 of the die's 1,536
windows and found nothing outside the rule classes that stock blocks break.

The figures of this run are not written to ``runs/signoff.csv``, which holds
the top's figures of ``make signoff 2``, within 2% of these.

make signoff 1
==============

``make signoff`` on a clean checkout of commit b7e088d: both levels from RTL
to GDS, the whole sign-off run of each, then the project's own checks. It
took 141 minutes on 4 flow threads and 5 sign-off cores. This commit carries
the ``pending_room`` fix and the first version of the slice's far-register
handling, but it ran its sign-off without ``--record`` and with the open
items of the commit before, so several checks failed on stale rows. It
decided the changes of ``make signoff 2``.

.. code-block:: text

   talc_slice sign-off 3  SIGNOFF FAIL  24 passed; failed: routing, clocks, electrical, record
   talc_fas sign-off 3    SIGNOFF FAIL  26 passed; failed: slack, record; open: ir, levels
   checks 3               fail: clock tree at FF (106.7 ps), flat timing setup at SS (-42.2 ps)

What it showed:

* The slice view now carries its wire parasitics. Views written before this
  commit read the extracted SPEF nowhere, so the SS view gave the slice's
  tree 116 to 140 ps of insertion where sign-off reads 233 to 312 ps. With
  the real figure the top's tree got five delay stages ahead of the spine,
  and the two-level clock tree passed at SS (86.8 ps of skew).
* The slice's memory enable, an INVx1 driving eight memories across 167 um,
  reached 526 ps of slew. The resizer skips nets that case analysis holds
  constant (``test_mode`` here), which sign-off judges in every mode.
  Electrical failed on 69 pins at SS and 84 at FF.
* A leaf buffer of its own for each far register put five memory test
  address registers 52 ps after the mean of the port registers, which failed
  the slice's port skew (44.4 ps) and the two-level skew at FF.
* The slice's clock slew and router markers of ``talc_slice sign-off 2`` and
  the top's hold miss of ``talc_fas sign-off 2`` were gone; their stale rows
  failed as "remove the row".
* The top passed drc, lvs, electrical, clocks and routing. Setup +15.2 ps at
  SS, hold +6.6 ps at FF, power 208.0 mW.

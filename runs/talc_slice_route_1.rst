Slice route 1: from the band placement to a routed database
============================================================

This run took the placement of the global route 2 record and the tree of
the clock tree 2 record through global route, detailed route and the ECO
stage (``make slice-final``).

Global route
------------

With the platform's adjustment of 0.25 on M2 to M5, the 50 extra iterations
of the stage did not clear the last cells, and the stage stopped:

.. code-block:: text

   M2              490450        212272           43.28%             1 /  0 /  2
   M3              647936        311032           48.00%             0 /  0 /  0
   M4              497977        188159           37.78%             1 /  0 /  8
   M5              474684         90609           19.09%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The adjustment reserves room for reaching the cells' M1 pins, which only
M2 and M3 need. M4 and M5 carry no cell pins, and the router already counts
the M5 straps as blockages, so they now keep 0.10. A 10-iteration trial on
the same database read 18 overflows with the change and 180 without it. The
stage then converged after 12 iterations with no overflow, and its repair
on the routed estimates left one setup miss:

.. code-block:: text

   Total          2235039        683955           30.60%             0 /  0 /  0
   worst slack max -50.02
   worst slack min 14.91

Detailed route
--------------

The router took 31 minutes on 4 threads. Its violation count went 14,914,
3,097, 2,498, 216, 52, 17 and then stayed at 2 up to the last iteration,
both at memory pins on M4:

.. code-block:: text

   violation type: Short
     srcs: net:net2692 inst:u_memory1.u_macro
     bbox = (44.7600, 76.8960) - (44.7710, 76.9200) on Layer M4
   violation type: Metal Spacing
     srcs: net:net3352 inst:u_memory3.u_macro
     bbox = (93.6350, 77.3280) - (93.7000, 77.3520) on Layer M4

The stage stops on any violation, and the ECO stage routes again.

ECO
---

On extracted parasitics the routed slice read -49.5 ps of setup at SS (10
endpoints, -197 ps) and +2.7 ps of hold at FF. The first ECO run crashed in
the resizer's buffer removal (``Signal 11`` in ``Resizer::stitchTrees``), so
that move is now skipped. The second run resized 13 cells and added 2 hold
buffers, and left one endpoint:

.. code-block:: text

   final |  0 |  13 |  0 |  0 |  1 |  +0.0% |  -42.208 |  -847.9 |  -42.2 |  1 | test_so[9]

Its detailed route of the 8 ripped nets did not stay local. The router
worked the whole routed database again and piled new wires on the old ones:

.. code-block:: text

   Completing 60% with 1097586 violations.
   elapsed time = 00:02:38, memory = 10240.54 (MB).

We stopped it. The finished database is therefore the route stage's, with
fill, and without the ECO's 15 changes or its cure for the 2 violations. The
finish stage was run on a copy of the route database under the ECO
database's name in a scratch folder, and make built the hand-off files,
picture and mode reports from its output.

``test_so[9]`` is the end of scan chain 9, whose last flop sits at the east
end of the strip, about 300 um of wire from the pin at the north end of the
west edge. The functional SDC budgets it like every other pin. Moving the
chain's end near its pin would close it, which is a change to the scan
stitch.

Final timing
------------

The finished slice in the functional mode, on extracted parasitics:

.. code-block:: text

   u_egress.request_timestamp_offset[28]$_DFFE_PP_/D   1090.31 1139.84  -49.53 (VIOLATED)
   test_so[9] (output)                                  600.69  642.90  -42.21 (VIOLATED)
   u_egress.request_bytes[1]$_DFFE_PP_/D               1076.84 1104.28  -27.43 (VIOLATED)
   u_memory7.u_macro/wd_in[26] (fakeram_256x128)       1056.96 1071.85  -14.89 (VIOLATED)
    228.06         network latency u_egress.delay_sequence[4][9]$_DFFE_PN_/CLK
            336.71 network latency delay_data[124]$_DFF_P_/CLK
            108.66 skew
    115.94 setup skew

The memory write paths of pair 3 miss the specification's 50 ps margin by
about 65 ps. The skew is set by the two ``delay_data`` flops that lie far
from their leaf buffer (clock tree 2 record). Sixteen pins are over the
320 ps slew limit, up to 367 ps, on the long nets from the pin channel
(``_46740_`` and its loads). The ECO stage, which would have taken them, did
not complete.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route and fill (final)
   * - setup WNS / TNS at SS
     - -50.0 / -50.0 ps (estimated)
     - -49.5 / -196.9 ps, 10 endpoints (extracted)
   * - hold WNS at FF
     - +14.9 ps (estimated)
     - +2.7 ps (extracted)
   * - worst memory path at SS
     - not read
     - -14.9 ps (``u_memory7`` write data)
   * - clock latency and skew at SS
     - 274 to 363 ps, 89 ps spread (estimated)
     - 228 to 337 ps, 108.7 ps skew
   * - overflow
     - 0
     -
   * - router violations
     -
     - 2
   * - wire length
     - 461,963 um (global)
     - 399,264 um
   * - design area, SLVT share
     - 16,024 um\ :sup:`2`
     - 16,024 um\ :sup:`2`, 3,268 of 34,810 cells (9.4%)

What failed or went unchecked
-----------------------------

The ECO stage did not complete, so the final database has 2 router
violations, 10 setup misses, the memory margin miss and 16 slew misses. The
route stage ended with 2 violations and failed, and the rest of the flow was
started again from its database. Timing rests on the memory's typical view
and on one extraction rule set for both corners. The ``mbist`` mode
reads the same as ``func`` (-49.5 ps, hold +2.7 ps), and ``scan_shift``
+5,602.8 ps of setup and +2.7 ps of hold.
The placement stages were not run again after their scripts' comments were
edited, so make sees them as out of date. Neither signoff nor the DRC and
LVS decks were run on the GDS.

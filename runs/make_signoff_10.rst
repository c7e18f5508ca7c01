make signoff 10
===============

``make signoff`` on a clean checkout of commit fd8d068, started at 02:50 on
one machine beside ``make signoff 9``, with the flow on 4 threads. Against
``make signoff 9`` its one change is in the slice: each memory collar
registers its own copy of the memory test's mux select and pattern bits from
the slice's pins, at the edge of the slice's input registers, in place of
the single register ``memory_test_active`` whose buffer chain crossed the
slice (31.0 ps of memory slack against 50 in ``make signoff 9``).

This record holds what the run had reached when it was written: the slice
to its final database and the flow's final reports. The slice's sign-off run
and the top had not come out.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - ``make signoff 9`` (no copies)
     - ``make signoff 10`` (copies)
   * - placement, HPWL
     - 379,722.6 um
     - 388,259.9 um
   * - placement, setup at SS (estimate)
     - -41.4 ps
     - -36.5 ps
   * - clock tree, setup at SS with the memory margin (estimate)
     - -130.7 ps before repair, +15.1 ps after
     - -71.4 ps before repair, +17.2 ps after
   * - global route (estimate)
     - 521,346 um, overflow 0; -123.8 ps before repair, -51.9 ps after
     - 536,274 um, overflow 0; -126.8 ps before repair, -28.8 ps after
   * - detailed route
     - 1 hour 16 minutes, 1 marker left
     - 3 hours 15 minutes, 2 markers left
   * - after routing, with the margin (extracted)
     - -44.1 ps
     - -68.3 ps on 99 endpoints
   * - routing ECO
     - 0 markers, -47.5 ps with the margin
     - 1 marker left (M4 spacing beside ``u_memory3``), -54.9 ps on 78
       endpoints with the margin
   * - Vt-swap ECO
     - -19.0 ps on 3 endpoints with the margin; SLVT 10.8%
     - -20.9 ps on 8 endpoints with the margin; SLVT 3,113 of 37,253 cells
       (8.4%)
   * - final timing at SS, func, without the margin (flow's report)
     - -3.0 ps on ``test_si[9]`` (sign-off read +1.4 ps)
     - -20.9 ps on 5 endpoints or more, all ``odd_bit`` of collars 3 to 7,
       from the pin ``bist_addr[0]``
   * - memory slack, own check on the routing ECO's parasitics
     - 31.0 ps at ``u_memory6`` on sign-off's parasitics (``make signoff
       7`` read the same on the routing ECO's)
     - 60.4 ps at ``u_memory0``, from ``gen_slot[0].u_slot.delay_valid``;
       SRAM SLACK PASS

The detailed route took more than twice as long: it stood between 186 and
2 markers from its 7th iteration to its last, a few minutes an iteration.

Memory slack on the detailed route's own parasitics, before the routing
ECO's repair, from the project's check run by hand on ``7_2_route.odb``:

.. code-block:: text

   memory                          in (ps)   out (ps)   pins
   u_memory0.u_macro                   2.0      169.7    266
   u_memory1.u_macro                  -4.8      207.9    266
   u_memory2.u_macro                 105.4      194.5    266
   u_memory3.u_macro                  96.9      197.6    266
   u_memory4.u_macro                 134.2      114.3    266
   u_memory5.u_macro                 102.1      105.9    266
   u_memory6.u_macro                  95.3        9.6    266
   u_memory7.u_macro                  95.1       30.7    266
   worst memory path slack -4.8 ps over 8 memories, 16 pins below 50 ps, 0 unconstrained

The inputs of memories 2 to 7 are at 95 ps or more, where ``make signoff 9``
left memories 6 and 7 at 31.0 and 35.5 ps after every repair. Memories 0
and 1 are short on their inputs, the worst path starting at the register
``phase``, and memory 6 on its output, before the repair that the routing
ECO makes to the memory margin.
Whether the repair lifts them to 50 ps is not known yet.

After the routing ECO's repair and the Vt swap, the same check on the Vt-swap
ECO's database and the routing ECO's parasitics passed:

.. code-block:: text

   memory                          in (ps)   out (ps)   pins
   u_memory0.u_macro                  60.4      170.0    266
   u_memory1.u_macro                  63.1      208.5    266
   u_memory2.u_macro                 133.4      194.2    266
   u_memory3.u_macro                 145.1      197.7    266
   u_memory4.u_macro                 133.9      151.1    266
   u_memory5.u_macro                 110.8      111.8    266
   u_memory6.u_macro                  96.0       63.5    266
   u_memory7.u_macro                  95.8       84.9    266
   worst memory path slack 60.4 ps over 8 memories, 0 pins below 50 ps, 0 unconstrained
   SRAM SLACK PASS

So the copies lift the memory paths above the specification's 50 ps, but
the worst path of the slice moved to the copies themselves. The collar
computes its odd pattern bit from the pin ``bist_addr[0]`` before its
register, and that pin's input delay (533.0 ps of the 888 ps period)
leaves too little for the wire across the slice to collars 3 to 7 and the
gate in front of the flop:

.. code-block:: text

   gen_collar[7].u_collar.odd_bit$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.51 1138.44  -20.94 (VIOLATED)
   gen_collar[6].u_collar.odd_bit$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.63 1138.44  -20.82 (VIOLATED)
   gen_collar[5].u_collar.odd_bit$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.87 1133.86  -16.00 (VIOLATED)
   gen_collar[4].u_collar.odd_bit$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1120.85 1131.49  -10.65 (VIOLATED)
   gen_collar[3].u_collar.odd_bit$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1112.15 1118.40   -6.25 (VIOLATED)

With these 21 ps and the marker beside memory 3, the slice can't be
expected to pass sign-off from this run. Commit 5d6dadc keeps the pattern
gate behind the register: each collar registers the address bit and the
pattern bits as they come from the pins and forms the odd and even bits
after its flops, so that a pin reaches a collar flop through wire and
buffers alone, as it already did for the copies of ``bist_active``.


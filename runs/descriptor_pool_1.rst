Descriptor pool 1
=================

A repair of the fault in which packets behind a long packet of one output are
dropped for a full descriptor queue (plan, section Open weaknesses) was
written, tested and placed, and then dropped. Its RTL, testbench and model
changes are kept as ``descriptor_pool_1.patch`` beside this record, made with
``git diff`` from commit 07cf33c over ``rtl``, ``tb``, ``model`` and
``designs``. ``git apply`` on 07cf33c rebuilds the trial.

Design
------

A current slot whose queue of ``DESCRIPTOR_DEPTH`` is full commits its further
descriptors to a pool of 24 in the slice, shared by the two outputs, and takes
them back in order as its queue drains. An entry holds a descriptor without
its start (61 bits), since the stored packets of a slot lie back to back. The
entries of each output form a linked list. A packet claims its entry at the
first word, and the pool accepts it while two entries are free besides the
claims. A first version that posted every packet at once into a request queue
of 28 changed which packets a cutover commits to behind a closed egress, and
was replaced by the pool before any layout.

Bench
-----

The new case ``long_packet_queue`` failed on 07cf33c (the figures are in the
verification plan, section Known misses) and passed with the pool. Every
default run passed at both levels, with coverage and the mutant draws:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 825 s
   PASS  coverage     3 of 3 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 974 s
   note: survivor 98 (control): rtl/slice/talc_slice.sv:309: gen_slot[0].u_slot.pool_spare stuck at 0

The bench found one fault on the way: a link written from the stale tail of
an empty list, which joined the two outputs' lists. Two survivors in the
pool got cases of their own, ``search_pool_room`` (seen to fail on a copy with
``pool_spare`` held at 0) and ``pool_clear`` (its run on the mutant copy was
stopped when the trial was dropped).

Layout
------

The trial placed the slice with the flow of 07cf33c, on the pool as it stood
before its last two changes (the commit's place chosen a cycle ahead and the
stale-tail fix), which alter a few gates. Synthesis took the slice
from 5,012 to 6,745 flops at scan insertion (675 a chain against the limit of
700) and its cells from 3,932 to 5,233 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Stage
     - 07cf33c (``make signoff`` of that commit)
     - With the pool
   * - global placement, utilization
     - 53.2%
     - 58.2%
   * - global placement, setup at SS
     - -239.6 ps, TNS -18,044 ps
     - -156.2 ps, TNS -45,967 ps
   * - clock tree, setup after repair
     - +14.4 ps
     - +15.4 ps
   * - global route
     - overflow 21 after 50 extra iterations (stopped)
     - overflow 0 after 47 extra iterations, 663,595 um
   * - global route, setup before repair
     - not reached
     - -1,632.5 ps, TNS -318,069 ps, 2,997 endpoints

Repair after global routing stayed at -376.2 ps with the memory margin for
270 iterations, on the lane store of the egress
(``u_egress.store[0][362]``), which takes the memory read data across the
logic strip. The run was stopped there.

The specification sets the slice's utilization at 52%, which the CI floorplan
check holds to 52 +/- 2%. The pool's 1,300 um\ :sup:`2` of cells take the
placed slice to 58.2%, so the repair cannot stand in the outline, whatever
its timing. A waiting packet needs a descriptor of 61 bits only because its
header sums are formed from the descriptor before the grant. Taking the
timestamp and sequence number from the memory after the grant would leave
13 bits a packet, and that is the repair the plan names.

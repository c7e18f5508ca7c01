Waiting list 1
==============

A second repair of the fault in which packets behind a long packet of one
output are dropped for a full descriptor queue (plan, section Open
weaknesses) was written and tested, and then left out because the slice no
longer fits its outline. Its RTL, testbench, model and run list changes are
kept as ``waiting_list_1.patch`` beside this record, made with ``git diff``
from commit ebe5b17 over ``rtl``, ``tb``, ``model`` and ``designs``. ``git
apply`` on ebe5b17 rebuilds the trial.

Design
------

A commit to a full current queue moves the queue's oldest entry into a
waiting list of the output, 24 entries at depth 4, so that a current slot
holds 28 packets whatever ``DESCRIPTOR_DEPTH`` is. An entry keeps only the
length, the bytes of the last word and the marker (12 bits). The listed
packets lie back to back in the ring, so only the first one's start is kept.
The egress rewrites every first word from the header that it reads from the
memory, with the offsets taken at the post, so a waiting packet needs no
timestamp or sequence number.

That changed two behaviours. ``SEQUENCE_OFFSET`` after a cutover whose last
current packet came from the list can only be formed once that packet's
first word leaves, and the new source waits for it. A frame start that
follows a frame end while the list holds packets has no stored timestamp, so
the output sends it and searches at the next frame end. The second breaks
a matched cutover's frame accuracy behind a long packet, and no case armed a
matched cutover while the list was in use.

Bench
-----

``long_packet_queue`` failed on ebe5b17 (``OVERRUN_DROPS`` of output 2 read 5
after ten 12-word packets behind one of 128) and passed with the list. Every
default run passed at both levels on the final trial (16 of 16 at the top,
15 of 15 at the slice). Coverage and the mutant draws passed one revision
earlier, with one survivor in the list's marker write. They were not run on
the final trial.

Area
----

.. list-table::
   :header-rows: 1

   * - Figure
     - ebe5b17
     - With the list
   * - synthesised slice, memories included
     - 15,168.8 um\ :sup:`2`
     - 15,605.8 um\ :sup:`2`
   * - cells at global placement
     - 4,581 um\ :sup:`2`
     - 5,064 um\ :sup:`2`
   * - utilization at global placement
     - 53.2%
     - 54.8%, outside the floorplan check's 52 +/- 2%
   * - setup at SS before repair
     - -64.3 ps, TNS -230 ps
     - -74.6 ps, TNS -1,797 ps

The two lists take nearly all of the growth, about 8.7 um\ :sup:`2` an entry.

Not done
--------

No repair or later stage was run on the trial. The list is 24 entries because
128 words of 5-word packets need 26 waiting packets, so a smaller list leaves
the fault in place for short packets.

Slice global route 1: overflow over the macro row
=================================================

A global route of the placed slice (52% utilization, WNS +20 ps at SS with
ideal clocks) on M2 to M5, with the platform's adjustment of 0.25 and
``-allow_congestion``, ended with 9,849 overflows after 50 extra iterations
(2 minutes):

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        491477   188126     38.28%        5 /  1 / 6389
   M3        647357   273651     42.27%        1 /  7 / 1557
   M4        497911   148057     29.74%        5 /  1 / 1337
   M5        474537    87953     18.53%        0 /  5 /  566
   Total    2111282   697787     33.05%       11 / 14 / 9849

Average usage is low, so the overflow is local. We sorted the congestion
report's cells by where they lie:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal overflow
     - Vertical overflow
   * - over the memories
     - 7,398 (7,330 in cells with no capacity)
     - 798
   * - pair channels
     - 12
     - 1,273
   * - north corridor
     - 301
     - 0
   * - logic strip, pin channel
     - 15
     - 52

The memories block M1 to M4, so over the macro row there is no horizontal
signal layer at all. Three quarters of the overflow is wire that the router
could only lay straight across a memory. A count of the nets by the regions
that their pins lie in showed why. The placer had put logic with fanout in
several channels inside the channels themselves: the write data and bank
delay registers (``delay_data``, which feed the slot muxes of all four
pairs), the BIST expected-data flops, and their buffers. Of about 9,000
nets, 230 joined channel 0 and channel 1 only, 221 channels 1 and 2, and 57
joined the memory pins of pair 1 to cells in channel 0. Such a net has no
route except down one channel, through the strip and up the other, and we
took these nets to be the ones that the Steiner tree lays straight across.
The placement 2 record puts that in doubt: with the shared registers moved
out of the channels, the overflow in cells with no capacity over the
memories stayed about the same, so the nets that cross there have not been
identified yet.

What followed
-------------

We tried fencing each pair channel for its own pair's logic during global
placement. It made routing worse and was withdrawn (placement 2 record). The
overflow is still open.

Not checked
-----------

The run had no clock tree and used estimated wires only. Timing was not
looked at.

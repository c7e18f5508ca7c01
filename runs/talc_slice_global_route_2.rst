Slice global route 2: the nets across the macro row
===================================================

We read the nets behind the overflow of the global route 1 record. A global
route of the committed placement with 10 extra iterations (same layers and
adjustment as before) ended at 10,102. Its congestion report names the nets
in every cell. Over the memories, 301 nets run horizontally through 7,903
cells, almost all of them cells with no capacity, and each crosses two
memories from one pair channel to the next:

.. code-block:: text

   NET _04392_  (59 cells over memories 1 and 2)
     D delay_data[64]$_DFF_P_/QN   SDFHx1   37.1,114.3  channel 0
     L _47809_/B NOR2x1            77.1,114.6  channel 1
     L _48338_/B NOR2x1            77.4,114.3  channel 1
     L _48844_/B NOR2x1            76.4,114.6  channel 1
     L _49350_/B NOR2x1            37.7,114.1  channel 0
   NET net3119  (59 cells over memories 1 and 2)
     D place3120/Y BUFx3           39.2,103.5  channel 0
     L u_memory2.u_macro/wd_in[36]             memory pair 1
     L u_memory3.u_macro/wd_in[36]             memory pair 1

Half of these nets are driven from channel 0. The placer had put all 128
flops of the bank delay register ``delay_data`` there, about 45 um above the
strip, with the slot write muxes that it feeds spread over channels 0 to 3
and repair buffers fanning it out between them. It had also put the write
data drivers of pair 1 in channel 0, and 174 flops of the egress lane
buffers (``u_egress.store``) in each of channels 1 and 2. Only the two
memories' collars and the pair's read mux belong in a pair channel. Of the
crossing nets, 113 are driven by repair buffers, 62 drive memory write data
pins, 25 come straight from ``delay_data``.

The north corridor was full (459 overflow). The strip had room (12), but the
way round through it is about 120 um longer than the 33 um across two
memories, and the router kept the straight path through cells with no
capacity. The placer cannot see the problem, because its wire model lets a
net cross the row like any other area.

Fix
---

We first kept cells out of the pair channels and the corridor with soft
blockages. The placer then moved the same logic to the pin channel and the
east strip, at the height of the memory write pins, and the overflow more
than doubled (24,115, with 670 nets over the memories). The cure is a soft
blockage over the whole band from the row's bottom edge to the north core
edge, so that every cell stays in the logic strip and only wires climb the
channels. Soft, because repair, hold and memory clock buffers may still be
placed beside the memory pins. It is set in the global placement stage.

With the band kept clear, the vertical overflow that was left sat at the
mouths of the pair channels, where about 400 wires of each pair enter. The
east strip of 14.3 um beside memory 7 held nothing useful any more, so we
gave it to the four pair channels, which are now 15.5 um wide. The core and
the outline stay as they were, so utilization is unchanged and the top
level is not affected. The floorplan check now expects 15.5 um.

Figures
-------

Global route on M2 to M5, adjustment 0.25, 10 extra iterations, each on its
own placed database. Timing is after placement at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - As committed
     - Soft blockages over pair channels and corridor
     - Soft blockage over the row band
     - Band, and 15.5 um pair channels
   * - total overflow
     - 10,102
     - 24,115
     - 163
     - 76
   * - M2 / M3 / M4 / M5
     - 6,858 / 1,532 / 1,230 / 482
     - 17,483 / 1,916 / 4,262 / 454
     - 89 / 48 / 19 / 7
     - 19 / 17 / 33 / 7
   * - horizontal overflow over the memories
     - 7,603
     - 18,337
     - 100
     - 7
   * - vertical overflow in the pair channels
     - 1,154
     - 325
     - 12
     - 19
   * - wire length (um)
     - 472,394
     - 586,484
     - 465,290
     - 457,744
   * - WNS after placement
     - +20.5 ps
     - -59.4 ps
     - -75.5 ps
     - -73.9 ps

The new worst path after placement is ``test_so[9]``. Its chain ends in the
strip, and one BUFx24 drove the whole wire to the north end of the pin edge
(703 ps of slew at the pin, where no limit applies). Placement repair now
caps wires at 100 um. Memory paths kept their margin: the worst write pin
read +86.5 ps in the band placement.

What went unchecked
-------------------

The figures are from 10-iteration runs, so they compare with each other and
not with the 50 iterations of the global route 1 record. Timing rests on
estimated wires and the typical-only memory view. The channel figures in the
last column use region bounds for 12 um channels and are approximate. The
trials ran from scratch scripts that repeat the placement stages with the
blockage added.

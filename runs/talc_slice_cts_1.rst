Slice clock tree 1: memory clock pins and the first repair
===========================================================

The tree is built from BUFx12 alone, with clock wires estimated on M5, on
the 4,847 register sinks of the ungated net (580 buffers, six levels on every
path). The memory clock pins are taken off the clock net before the tree is
built, so the builder does not give them a macro tree of their own.

In the first run each memory clock pin was hung on the nearest leaf buffer of
the register tree. The three eastern memories found no leaf nearby and shared
one 46 to 58 um away:

.. code-block:: text

   u_memory7.u_macro/clk on clkbuf_leaf_186_clk, 58.4 um away
    255.62         network latency u_egress.delay_timestamp[4][1]$_DFFE_PN_/CLK
           407.82 network latency u_memory7.u_macro/clk
           152.20 skew

The stage now gives each pair a BUFx12 of its own at the top of its channel,
between the two clock pins, on the same net as the nearest ungated leaf
buffer. On the committed placement:

.. code-block:: text

   memory pair 1: clock buffer beside clkbuf_leaf_163_clk, which is 0.7 um away
   memory pair 3: clock buffer beside clkbuf_leaf_186_clk, which is 52.3 um away
    255.62         network latency u_egress.delay_timestamp[4][1]$_DFFE_PN_/CLK
           375.76 network latency u_memory0.u_macro/clk
           120.14 skew

That moved the worst sink by 32 ps only. On the fenced placement of the
placement 2 record we read the path: the pair buffer takes 92 ps, because the
level-6 net that feeds it runs about 60 um to the top of the channel, and the
registers at the channel tops hang on leaves of the same nets. The insertion
to the farthest sink (376 ps at SS, of which 57 ps is the clock port's driver
model) is above the plan's 320 ps, and the skew of 120 ps is above the
100 ps that the specification allows across both levels. Both need the
memories and the channel-top leaves fed from a level higher up, which has
not been done.

Repair on the committed placement (estimated wires, propagated clock, SS for
setup and FF for hold, shift enable released for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - setup WNS / TNS at SS
     - +19.3 ps / 0
     - +21.2 ps / 0
   * - hold WNS at FF
     - -104.3 ps (443 endpoints)
     - +14.8 ps
   * - hold TNS at FF
     - -16,290 ps
     - 0
   * - cells, SLVT share
     - 30,839, 9.9% (placed, before the tree)
     - 34,694, 9.3%
   * - design area
     - 15,668 um\ :sup:`2` (placed, before the tree)
     - 16,040 um\ :sup:`2`

Hold repair added 2,873 buffers, most of them on scan shift paths, which it
sees because the shift enable is left free. The stage took 1 minute 21
seconds.

What went unchecked
-------------------

All figures rest on estimated wires and the typical-only memory view, so
they are estimates. The 50 ps margin of the memory paths was not read
separately. The stage was run in a scratch folder, not by make.

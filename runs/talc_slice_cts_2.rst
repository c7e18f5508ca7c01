Slice clock tree 2: a shallower tree, an entry buffer and memory clocks from the first level
=============================================================================================

The clock tree 1 record left the insertion to the farthest sink at 376 ps
and the skew at 120 ps. We read the arrivals pin by pin (late arrival at SS,
propagated clock, the clock port's driver model included). On the committed
placement, with estimated wires, the registers sat at 291 to 366 ps and the
memories at 330 to 376 ps. Every register path had six LVT BUFx12 of about
40 ps each, after 66 ps at the port. The memories hung on leaf nets, so they
came one or two buffers after the registers.

With the placement of the global route 2 record every register is in the
logic strip and the memory clock pins are about 85 um above it, at the
north end of the channels. The tree 1 script on that placement gave:

.. code-block:: text

   register clock arrival at SS: 0.0 to 381.9 ps, median 331.9 ps
   memory pair 3: foot buffer on clknet_5_31__leaf_clk, memory clock at 421.3 ps

(the 0.0 is a memory clock pin while it is off the net, which the script
now leaves out).

Fixes
-----

The tree is built from SLVT BUFx12 with clusters of up to 30 flops (165
leaves, five buffers on every path, 188 buffers in all). On the same
placement SLVT alone took the registers to 258 to 316 ps, and the larger
clusters to 258 to 303 ps.

Each memory pair now gets two buffers, one at the foot of its channel and
one at the top between the two clock pins. The stage tries every tree net
above the leaves whose driver is within 80 um of the foot, and keeps the one
that brings the memory clock closest to the median register arrival. Every
pair landed on a net of the first level.

The clock pin is at mid-height of the west edge, inside the band that the
placement keeps clear, and the root of the tree lands in the middle of the
strip. On global route parasitics the port then drove 30 fF and took 136 ps
through the SDC's driving cell:

.. code-block:: text

     1   30.4  249.8  136.1  136.1 ^ clk (in)
     2   19.6   42.1   52.4  188.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)

A BUFx12 beside the pin (``clkbuf_entry``) now drives that wire, and the
port sees 1.2 fF (4 ps). The stage log of the final tree:

.. code-block:: text

   register clock arrival at SS: 215.0 to 262.2 ps, median 227.8 ps
   memory pair 0: foot buffer on clknet_1_0_0_clk, memory clock at 217.8 ps
   memory pair 3: foot buffer on clknet_1_1_0_clk, memory clock at 231.7 ps
    273.03 source latency memory_test_address[4]$_DFF_P_/CLK ^
   -200.75 target latency u_memory3.u_macro/clk ^
     89.36 setup skew

Figures
-------

Arrivals are read per pin, after hold repair. The last column reads the same
database with global route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 1, committed placement
     - Tree 2, band placement
     - Tree 2, global route parasitics
   * - register arrival at SS
     - 291 to 366 ps
     - 228 to 273 ps
     - 274 to 363 ps (99% below 317)
   * - memory clock arrival at SS
     - 330 to 376 ps
     - 226 to 232 ps
     - 277 to 313 ps
   * - insertion to the farthest sink
     - 376 ps (``u_memory0``)
     - 273 ps (a register)
     - 363 ps (``delay_data[124]``)
   * - spread over all sinks
     - 85 ps
     - 47 ps
     - 89 ps
   * - setup skew reported by the stage
     - 130.7 ps
     - 89.4 ps
     -
   * - clock buffers
     - 580 LVT, six levels
     - 188 SLVT, five levels, an entry buffer and 8 for the memories
     -
   * - setup WNS / TNS at SS after repair
     - +21.2 ps / 0
     - +4.4 ps / 0
     - -50.0 ps / -50.0 ps after the global route stage's repair
   * - hold WNS at FF after repair
     - +14.8 ps
     - +15.0 ps
     - +14.9 ps
   * - hold buffers
     - 2,873
     - 2,180
     - 375 more
   * - design area
     - 16,040 um\ :sup:`2`
     - 15,988 um\ :sup:`2`
     -

Without the entry buffer the same tree read 358 to 443 ps at the registers
and 363 to 404 ps at the memories on global route parasitics.

What failed or went unchecked
-----------------------------

On global route parasitics two flops of ``delay_data`` arrive at 363 ps,
because they lie about 60 um from their leaf buffer (193 ps of slew at the
pin). They are the only sinks above 330 ps, and they keep the insertion
above the plan's 320 ps. A smaller cluster diameter than the 60 um used here
should cure that, but it was not tried. The skew in the specification's
sense, with the 5% derates, was not read on routed parasitics here. The
clock figures rest on the memory's typical view. The candidate search costs
about a minute per pair, since it estimates the parasitics of the whole
design for each candidate. The stage with the entry buffer ran with the
flow's scripts in a scratch folder and its database was copied into the
build folder, because a routing run on the previous tree was stopped for it.

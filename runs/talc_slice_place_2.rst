Slice placement 2: fenced pair channels (withdrawn)
===================================================

Following the global route 1 record, we placed the slice again from the scan
database with each pair channel fenced for its own pair's logic. A cell went
to the pair whose memory pins it was strictly nearest to, within four gates
and without passing through a register or a net of more than 32 pins. That
put about 1,300 cells into each channel (collar muxes and compares, the pair
read mux, the collar fail flops, some read address bits), about
200 um\ :sup:`2` in 1,008 um\ :sup:`2`. The fences were removed after global
placement, so that later buffers could still land beside the memory pins.

Bare exclusive regions were ignored by global placement. With a group for
each, the placer took each channel as a region of its own:

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: channel_0
   [INFO GPL-0006] Number of instances:              1301
   [INFO GPL-0015] Region area:                  1008.000 um^2

For other cells the fence is only a density penalty, and the bank delay
registers (``delay_data``) still ended in channel 3 or over memory 6 beside
it. A second run moved every unfenced cell in the macro row down to the row
under it before legalization (760 cells). The nets joining two channels
dropped only from 230 to 317 for channels 0 and 1, because the slot and bank
select broadcasts have fenced loads in several channels.

Global route on M2 to M5 with 3 extra iterations, each database as placed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement as committed
     - Fenced, cells moved
   * - total overflow
     - 41,248
     - 54,769
   * - M2 / M3 / M4 / M5 overflow
     - 22,445 / 163 / 18,593 / 47
     - 33,947 / 9,369 / 8,998 / 2,455
   * - routing demand
     - 563,106
     - 948,903
   * - horizontal overflow over the memories, in cells with no capacity
     - 15,975
     - 15,033
   * - vertical overflow in the pin channel
     - 0
     - 1,968
   * - WNS after placement (SS, ideal clock)
     - +20 ps
     - -245 ps (1,151 endpoints)

The fences raised the demand by two thirds, loaded the pin channel, and left
the overflow over the memories where it was. Setup also got worse, because
the timing-driven net weights were never applied: with the fences the
placer's overflow starts near 0.5, below its reweighting points, and after a
divergence it reverted to an earlier snapshot (``GPL-0999 Revert to iter:
353 overflow: 0.127``). We withdrew the fences and the global placement
script is unchanged.

What failed or went unchecked
-----------------------------

The cause of the overflow over the memories is still open. A 30-iteration
route of the fenced placement was stopped after 11 iterations of about a
minute and a half each. The figures in the table are from 3-iteration runs,
not the 50 iterations of the global route 1 record, so only the two columns
compare with each other.

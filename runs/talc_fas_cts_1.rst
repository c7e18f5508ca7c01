talc_fas cts 1
==============

The first clock trees of the top level, on the placed top of ``talc_fas
place 1``. The slice has no routed database yet, and its placed views carry
an ideal clock: a 2.4 pF clock pin and no insertion. A top tree built against
those would mean nothing, so these runs read views written by ``make
slice-views`` from a trial clock tree of the slice (the slice's own clock
tree stage run on its placed database). Every figure below rests on those
views and on placement estimates of the wires, so they are estimates.

The trial slice gives its clock pin 198.6 ps of insertion to the nearest sink
and 317.0 ps to the farthest at SS (the clock tree paths of its timing view).

First try: the stock tree builder
---------------------------------

With the four slice clock pins left on ``clk``, the builder put them on a
macro tree of their own and balanced it against the spine's registers with
delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 10 sinks.
    [INFO CTS-0036]  inserted 26 delay buffers
     255.82         network latency u_slice0/clk
             611.92 network latency u_spine/g_row[1].u_row/source_data[104]$_DFF_P_/CLK
     127.73  127.73 ^ clk (in)

The slice pins landed 48 ps apart, the spine's registers reached 612 ps
(650 ps on the falling edge) before any slice sink was counted, and the root
buffer sat in the middle of the die, so the board's driver alone took 128 ps
to charge the wire to it. Before any repair, setup read -467.6 ps and hold
-596.1 ps. The builder's balance follows the sinks' centroid and its own
delay estimate, and the plan's trunk cannot be expressed through it.

The tree as built now
---------------------

``flow/talc_fas/cts.tcl`` takes the slice clock pins off the net and lets the
builder make only the spine's tree (BUFx12, wires estimated on M5). It then
adds the plan's structure by query: a root buffer beside the south ``clk``
pin, a trunk up the middle of the spine with one repeater, a buffer level
with the channel between the slice rows, and one tap for each row at the
height of that row's clock pins, so the east and west pins hang on wires of
equal length. Delay buffers between the root and the spine tree then bring
the spine's registers to the middle of the slices' insertion range, one
buffer at a time, stopping at the count nearest the target.

Two faults turned up on the way, and both are fixed in the script.

* Placement had repaired its nets with ``test_se`` and ``test_mode`` held by
  case analysis, so ``test_se`` was one net of 3,037 pins with a slew of
  163 ns. The first routed trial reported it (``Limit 320.00 Slew
  163666.06``), and hold repair put in 3,773 buffers against it. The stage
  now releases the two pins for one ``repair_design``, which inserted 80
  buffers on three nets.
* The builder balances each clock gate's clock pin with the registers, so
  the 888 port FIFO registers behind the six gates came 21 ps early at SS and
  27 ps at FF (mean 498.5 against 519.6 ps at SS). Each gate now gets delay
  buffers ahead of it up to the mean of the ungated registers, which took
  one buffer each.

Late clock arrivals at SS with the 5% derate, and at FF:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Stock builder, SS
     - Trunk, SS
     - Trunk, FF
   * - slice clock pins
     - 255.8 to 303.9 ps
     - 219.4 to 220.0 ps
     - 123.2 to 123.7 ps
   * - spine registers
     - up to 611.9 ps
     - 484.8 to 511.9 ps (mean 497.0)
     - 255.5 to 283.0 ps
   * - slice sinks (pin plus 198.6 to 317.0 ps)
     - 454.4 to 620.9 ps
     - 418.0 to 537.0 ps
     -

The spine's branch took six delay buffers and ends 10.4 ps short of its
506.5 ps target, less than half a buffer. The largest insertion over both
levels is 537.0 ps, within the specification's 595 ps. The spread over all
sinks is 119 ps, above the 100 ps limit, but 118.4 ps of it is the trial
slice's own spread between its flops and its memory clock pins, which the
top cannot correct. Inside the top the spread is 27.1 ps, and the four slice
pins lie within 0.6 ps of each other.

Repair at the end of the stage, placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS at SS
     - +17.3 ps
     - +4.6 ps
   * - hold WNS at FF
     - -59.5 ps, 2,110 endpoints once shift paths count
     - +2.3 ps

Hold repair put in 3,277 buffers, and the spine grew from 11,892 to 15,880
cells (1,880 to 2,244 um\ :sup:`2`). The failing endpoints were the ingress
port registers and scan inputs between registers on different branches.
About 150 ps of the tree at FF lies below the last common buffer, so the
early and late derates alone cost about 15 ps on every register-to-register
path, and the port inputs have a minimum delay of zero against the
registers' mean arrival. The stage takes about 100 s on 4 threads.

Not checked in this run: the tree against the routed slice's views, clock
slew at TT against sign-off's 60 ps, and the flat timing that the
specification's skew limit is measured on.

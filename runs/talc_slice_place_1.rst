talc_slice place 1
==================

The first placement of the slice at full size, with ``DESCRIPTOR_DEPTH`` 4,
on the flow of commit fb9a158 (``make slice-place``). Synthesis gave 31,128
standard cells and 8 macros, 3,883 um\ :sup:`2` of cells and 4,847 flops.
Scan insertion swapped every functional flop for an ``SDFH`` flop, and the
stitch made ten chains of 484 to 485 flops.

The outline was derived from that synthesis: the core is 208.06 x 142.83 um,
and utilization (cells and macros over the core) is 52.0% after global
placement and 52.2% after detailed placement, against the specification's
52%. In a first floorplan the macro row touched the north core edge. The
memories block M2 and M4, the only horizontal signal layers, and a ten-pass
global route trial on that placement overflowed by 39,355. With the row
moved 5 um down, the same trial read 10,606, and 9,849 on the final
placement. Routing is therefore not clean yet: the rest crosses over the
macros on M2 and runs in pair channels 1 and 2.

Timing at SS, func mode, ideal clock, estimated wires::

    global placement    worst slack max -92.66   tns max -219.08
    detailed placement  worst slack max  20.52   tns max 0.00

    egress_data[67] (output)                        328.00  307.48  20.52 (MET)
    u_egress.request_sequence[12]$_DFFE_PP_/D       825.30  750.95  74.35 (MET)
    u_memory7.u_macro/addr_in[2] (fakeram_256x128)  811.00  724.47  86.53 (MET)
    u_egress.store[1][255]$_DFFE_PP_/D (read data)  837.27  665.06 172.21 (MET)

The global placement's worst path was a scan output (``test_so[9]``) driven
by one unbuffered flop across the slice, which ``repair_design`` buffered.
The worst path after placement is a boundary output with its full 355 ps
budget: the flop's ``QN`` needs an inverter before the pin. Memory writes
have at least 86.5 ps and reads at least 172.8 ps of setup slack, both
above the specification's 50 ps. They are estimates: the memory has only a
typical view, and the clock is ideal.

The picture (``runs/talc_slice_place.png``, written by the placement stage
through ``flow/common/layout_picture.py``) shows the logic packed towards the
pin edge and the east third of the strip nearly empty. That packing, and
the pair channels, are the congestion to fix before routing. SLVT is 9.9% of
the placed cells, against the 32% limit.

Not done in this run: clock tree, hold, routing, and timing in ``mbist`` and
``scan_shift`` (only their constraints were checked in CI).

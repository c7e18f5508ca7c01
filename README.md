# Talc-FAS

Talc-FAS is the frame-accurate flow switcher of a broadcast IP media switch.
It takes classified RTP source packets on a 128-bit ingress stream, buffers
four flows in each of four hardened slices (eight 256x128 SRAMs each), and
sends eight switchable outputs on one merged 128-bit egress stream. Each
output cuts over from its current source to a pending source at a frame start
whose RTP timestamp matches, and rewrites sequence numbers and timestamps so
that the receiver sees one continuous stream. It is built for ASAP7 at
1.125 GHz with memory BIST and scan.

![Top level routed: four slices around the spine](runs/talc_fas_route.png)

The routed top level (run `talc_fas route 4`): the four slices, the west pair
mirrored, with the spine between them.

## Targets

Figures name the run that made them, all on the frozen RTL: bench figures
from `signoff run --only lock,design,bench,coverage,mutants` (commit b6928f8),
layout figures from the records in `runs/`. Nothing is signed off yet.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | slice +9.5 ps; top +44.9 ps on the slice's views; flat -73.1 ps (spine inputs), +26.0 ps inside the slices | `talc_slice sign-off 2`, `talc_fas sign-off 2`, `checks 2` |
| Hold at FF | >= 0 with 8 ps uncertainty | slice +9.4 ps; top -0.6 ps on 3 endpoints; flat -56.8 ps (spine into slices) | same |
| Ingress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Egress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Ingress port to SRAM write | <= 8 cycles | 6 | bench `workload` |
| SRAM read to egress port | <= 9 cycles | 8 | bench `workload` |
| Memory BIST on a netlist | <= 20,000 cycles | 5,148 to 5,205 on the synthesised netlists; the bench's memory test passes on the final netlists of both levels (gatesim, 24 of 24 each) | `gatesim synth 1`, `talc_slice sign-off 2`, `talc_fas sign-off 2` |
| Clock insertion, both levels | <= 595 ps | 541.2 ps late at SS | `checks 2` |
| Clock skew, both levels | <= 100 ps | 202.9 ps at SS, 171.8 ps at FF, a miss | `checks 2` |
| Slice utilization | 52% | 53.5% with memories | `checks 2` |
| Channels between slices | <= 12 um | 11.61 um | `checks 2` |
| SLVT share | <= 32% | slice 10.1%, top 19.2% | `checks 2` |
| Static IR drop, per rail | <= 2.5% (1.0 slice, 1.5 top) | slice passes; top 3.86% VDD, 3.60% VSS, a miss | `talc_slice sign-off 2`, `talc_fas sign-off 2` |
| SRAM path setup slack | >= 50 ps | 50.8 ps (estimate: typical-only SRAM view) | `checks 2` |
| Scan chain length | <= 700 flops | slice 484 to 485, spine 420 to 421 and 85 | `checks 2` |
| Slice cells (plan 23,000) | ceiling 46,000 | 31,128 after synthesis, 34,810 placed | `talc_slice sign-off 2`, `checks 2` |
| Spine cells (plan 14,000) | ceiling 28,000 | 12,009 after synthesis, 15,746 placed at the top | `talc_fas sign-off 1`, `checks 2` |

## Outline

| Level | Die (um) | Core (um) | Cells as placed |
|---|---|---|---|
| slice | 209.14 x 143.91 (30,098 um2) | 208.06 x 142.83 (29,717 um2) | 34,810 and 8 memories |
| top | 478.28 x 312.39 (149,409 um2) | 477.74 x 311.85 (148,983 um2) | 15,746 and 4 slices |
| both levels | | | 154,986 and 32 memories |

From the outline check of `checks 2`, on the layouts of the frozen RTL.

## RTL freeze

The RTL was frozen at commit 344c3ae, which is the RTL of the routed slice. A
copy of the memory-facing registers at each memory was tried after the first
full pass and withdrawn, since its layout did not route (`talc_slice route
2`). The bench and model changes after the freeze add test cases only. A later
RTL change needs a reason from a report, a review or a failing test.

One change has been made since, for a failing test: `pending_room` failed on
the frozen RTL, since a pending slot that still protects a committed packet
dropped the next frame start uncounted. A cleared slot with unread words now
restarts its write pointer behind them (one 9-bit register per slot, in
`talc_slice_slot`). `pending_room` is in the `forced` run at both levels and
passes. The plan, section Open weaknesses, keeps what the fix leaves open.

## Status

Both levels of the frozen RTL are routed to GDS, the slice closed on setup
and hold by a Vt-swap ECO, and the top rebuilt around the slice's views with
the slice's GDS merged four times. The sign-off command ran in full on each,
in every mode: `talc_slice sign-off 2` ends SIGNOFF OPEN, and `talc_fas
sign-off 2` ends SIGNOFF FAIL on a 0.6 ps hold miss, since listed as open.
The project's own checks ran beside them (`checks 2`).
Every miss of the sign-off command stands in `signoff/pending` with its
figure. Open:

- the clock over both levels: the top's tree balances the spine against the
  slice view's 116 ps of internal latency, where the slice's tree takes 228
  to 337 ps, so flat timing misses hold by 56.8 ps at FF and setup by 73.1 ps
  at SS, and the skew is 202.9 ps;
- slice clock slew at two flops (157.6 ps at TT), 18 slew pins and two router
  markers at memory pins, each needing a new detailed route;
- top IR drop 3.86% against 1.5%, most of it in the slice supply straps as
  sign-off models a hardened block, and a 0.6 ps hold miss at a scan input;
- `make signoff` from a clean checkout has not been run in one piece. Its
  steps ran separately: the slice's stages up to detailed routing in
  `talc_slice route 1` (the same scripts), the rest for the records above;
- the `pending_room` miss and the other items in the plan, section Open
  weaknesses; the slice is about 36% over the plan's cell estimate.

The mutant draws catch 28 of 30 at both levels, and every control mutant at
the top, with coverage of 99.5% of lines and 98.9% of branches at the top
(`talc_fas sign-off 1`), all in CI. The top's new survivor sits on the
pending slot's drop branch that `pending_room` reaches.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the hardened partition, `spine/` the top-level logic, `talc_fas.sv` |
| `model/` | reference model used by the bench |
| `tb/` | self-checking top-level testbench and its memory model |
| `flow/` | constraints by mode and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | plan, interface specification, verification plan, design review |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD with OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator and Icarus Verilog.

## Test command

    make ci

`.ci/run` calls it on every landing. `make signoff` rebuilds every level from
a clean checkout and runs the full sign-off. It takes hours and runs outside
CI.

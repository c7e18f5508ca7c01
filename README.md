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

The routed top level (`make signoff 2`): the four slices, the west pair
mirrored, with the spine between them.

## Targets

Figures name the run that made them. Bench figures come from `talc_slice
sign-off 5` and CI, layout figures from the records in `runs/`. The final
data is the slice of `talc_slice ECO 2` and the top of `make signoff 2` with
that slice merged (`talc_fas sign-off 5`). Nothing is signed off yet.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | slice -3.0 ps at one scan output (`test_so[9]`), a miss; top +0.001 ps on the slice's views, no margin left; flat +16.8 ps inside the slices, -57.2 ps on 3 scan outputs | `talc_slice sign-off 5`, `talc_fas sign-off 5`, `checks 4` |
| Hold at FF | >= 0 with 8 ps uncertainty | slice +11.2 ps; top +2.8 ps; flat +2.4 ps | same |
| Ingress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Egress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Ingress port to SRAM write | <= 8 cycles | 6 | bench `workload` |
| SRAM read to egress port | <= 9 cycles | 8 | bench `workload` |
| Memory BIST on a netlist | <= 20,000 cycles | 5,148 to 5,205 on the synthesised netlists; the bench's memory test passes on the final netlists of both levels (gatesim, 24 of 24 each) | `gatesim synth 1`, `talc_slice sign-off 5`, `make signoff 2` |
| Clock insertion, both levels | <= 595 ps | 500.9 ps late at SS | `checks 4` |
| Clock skew, both levels | <= 100 ps | 68.1 ps at SS, 78.8 ps at FF | `checks 4` |
| Slice utilization | 52% | 53.8% with memories | `checks 4` |
| Channels between slices | <= 12 um | 11.61 um | `checks 4` |
| SLVT share | <= 32% | slice 6.8%, top 18.4% | `checks 4` |
| Static IR drop, per rail | <= 2.5% (1.0 slice, 1.5 top) | slice passes; top 3.86% VDD, 3.60% VSS, a miss | `talc_slice sign-off 5`, `make signoff 2` |
| SRAM path setup slack | >= 50 ps | 76.5 ps (estimate: typical-only SRAM view) | `checks 4` |
| Scan chain length | <= 700 flops | slice 488 to 489, spine 420 to 421 and 85 | `checks 4` |
| Slice cells (plan 23,000) | ceiling 46,000 | 31,396 after synthesis, 35,190 placed | `talc_slice sign-off 5`, `checks 4` |
| Spine cells (plan 14,000) | ceiling 28,000 | 12,009 after synthesis, 16,310 placed at the top | `make signoff 2`, `checks 4` |

## Outline

| Level | Die (um) | Core (um) | Cells as placed |
|---|---|---|---|
| slice | 209.14 x 143.91 (30,098 um2) | 208.06 x 142.83 (29,717 um2) | 35,190 and 8 memories |
| top | 478.28 x 312.39 (149,409 um2) | 477.74 x 311.85 (148,983 um2) | 16,310 and 4 slices |
| both levels | | | 157,070 and 32 memories |

From the outline check of `checks 4`, on the final data.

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

`make signoff` has run in one piece from a clean checkout (`make signoff 2`,
commit 4d4898a, 166 minutes): both levels from RTL to GDS, the whole
sign-off run of each in every mode, and the project's own checks. The slice
failed on 36 slew pins, one router marker and a 3.4 ps setup miss at a scan
output. The top passed every check it makes itself, drc and lvs included,
and failed only on the slice's verdict, with IR drop open.

A routing ECO stage has since been added to the slice flow (`talc_slice ECO
2`). On the routed slice of that run it buffered the slow net and routed the
marker net again, and `talc_slice sign-off 5` ends SIGNOFF OPEN: 26 checks
pass and one slack item is listed. The top's layout with this slice merged
was signed off again: `talc_fas sign-off 5` ends SIGNOFF OPEN, with 28
checks passed and IR drop and levels open. Every miss of the sign-off
command stands in `signoff/pending` with its figure. Open:

- setup at one slice scan output, `test_so[9]`, by 3.0 ps in func and mbist;
- top IR drop 3.86% against 1.5%. The command draws each slice's power at the
  middle of its M6 supply pins, and the thin slice straps from there to the
  top's vias carry most of the drop;
- flat timing of three scan outputs in func and mbist (-57.2 ps), which the
  top's own run passes through the slice view (`checks 4`);
- the routing ECO stage has not yet run inside a whole `make signoff`;
- `malformed_room` (`+test=malformed_room`, outside the default runs) fails:
  a short malformed packet makes no room in a pending slot, so the oldest
  frame start stays and a matched cutover can take it. The verification plan
  gives the case;
- the other items in the plan, section Open weaknesses; the slice is about
  37% over the plan's cell estimate after synthesis (31,396 cells).

Both levels' timing views of the slice now carry its extracted wires. Before,
the views stated 116 to 140 ps of clock insertion for a tree that takes 233
to 312 ps, and the top balanced its spine against the smaller figure. With
the real figure both clock checks and flat hold pass.

The mutant draws catch 29 of 30 at both levels, and 19 of 20 and 20 of 20
control mutants, with coverage of 99.5% of lines and 98.9% of branches at
the top, all in CI. The verification plan lists each survivor.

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

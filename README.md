# Talc-FAS

Talc-FAS is the frame-accurate flow switcher of a broadcast IP media switch.
It takes classified RTP source packets on a 128-bit ingress stream, buffers
four flows in each of four hardened slices (eight 256x128 SRAMs each), and
sends eight switchable outputs on one merged 128-bit egress stream. Each
output cuts over from its current source to a pending source at a frame start
whose RTP timestamp matches, and rewrites sequence numbers and timestamps so
that the receiver sees one continuous stream. It is built for ASAP7 at
1.125 GHz with memory BIST and scan.

![Top level after placement: four slices around the spine](runs/talc_fas_place_small.png)

The top level after placement (run `talc_fas place 1`): the four slices as
abstracts, the west pair mirrored, with the spine between them.

## Targets

Figures name the run that made them: bench figures come from `signoff run
--only lock,design,bench,mutants` on commit 9802b5d, layout figures from the
records in `runs/`. Nothing is signed off yet.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | slice routed: -49.5 ps on 9 endpoints (sign-off command, timing group); top routed on the routed slice's views: +32.0 ps before ECO (flow's own extraction) | `talc_slice signoff timing 1`, `talc_fas route 3` |
| Hold at FF | >= 0 with 8 ps uncertainty | slice +9.4 ps (sign-off command), top +7.1 ps before ECO | `talc_slice signoff timing 1`, `talc_fas route 3` |
| Ingress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Egress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Ingress port to SRAM write | <= 8 cycles | 6 | bench `workload` |
| SRAM read to egress port | <= 9 cycles | 8 | bench `workload` |
| Memory BIST on a netlist | <= 20,000 cycles | 5,148 to 5,205 on the synthesised netlists of both levels; final netlists not yet | `gatesim synth 1` |
| Clock insertion, both levels | <= 595 ps | estimated 554 ps on trial slice views; slice alone 228 to 337 ps | `talc_fas route 2`, `talc_slice route 1` |
| Clock skew, both levels | <= 100 ps | slice alone 108.7 ps, over the limit; both levels estimated 124 ps | `talc_slice route 1`, `talc_fas route 2` |
| Slice utilization | 52% | 52.2% | `talc_slice place 1` |
| Channels between slices | <= 12 um | 11.6 um | `talc_fas place 1` |
| SLVT share | <= 32% | slice 9.4%, spine 18.8% after routing | `talc_slice route 1`, `talc_fas route 2` |
| Static IR drop, per rail | <= 2.5% (1.0 slice, 1.5 top) | not analysed | |
| SRAM path setup slack | >= 50 ps | routed: write paths -14.9 ps, a miss (estimate: typical-only SRAM view) | `talc_slice route 1` |
| Scan chain length | <= 700 flops | slice 484 to 485, spine 420 to 421 and 85 | place runs |
| Slice cells (plan 23,000) | ceiling 46,000 | 31,128 cells and 8 macros after synthesis | `talc_slice place 1` |
| Spine cells (plan 14,000) | ceiling 28,000 | 12,045 after synthesis | `talc_fas place 1` |


## Status

Both levels are synthesised at full size (`DESCRIPTOR_DEPTH` 4) and placed
on their designed floorplans. The slice is routed to a GDS, and the top is
routed on the routed slice's views. Neither is closed,
no full run of the sign-off command has been made, and the design is not
signed off. Open:

- slice: setup -49.5 ps at SS, memory write paths short of the 50 ps margin,
  2 router markers at memory pins, clock skew 108.7 ps, 16 pins over the slew
  limit; its ECO stage does not yet reroute locally;
- top: routed on the routed slice's views with no router marker, setup and
  hold met before ECO, 56 slew and capacitance misses for the ECO stage;
  no GDS yet;
- flat timing, IR drop, DRC, LVS and the memory test on the final netlists
  are not run;
- the slice is about 36% over the plan's cell estimate at the smallest
  accepted descriptor depth (see the plan, section Sizing);
- the weaknesses listed in the plan, section Open weaknesses.

The mutant draws catch 29 of 30 at the top and 28 of 30 in the slice, with
coverage of 99.3% of lines and 98.7% of branches at the top.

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

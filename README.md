# Talc-FAS

Talc-FAS is the frame-accurate flow switcher of a broadcast IP media switch.
It takes classified RTP source packets on a 128-bit ingress stream, buffers
four flows in each of four hardened slices (eight 256x128 SRAMs each), and
sends eight switchable outputs on one merged 128-bit egress stream. Each
output cuts over from its current source to a pending source at a frame start
whose RTP timestamp matches, and rewrites sequence numbers and timestamps so
that the receiver sees one continuous stream. It is built for ASAP7 at
1.125 GHz with memory BIST and scan.

![Top level routed: four slices around the spine](runs/make_signoff_9_top_route.png)

The routed top level of an earlier RTL of release 1.3 (`make signoff 9`, commit 6dfb0be): the four
slices, the west pair mirrored, with the spine between them.

## Status

Release 1.1 is commit aad9961. A clean checkout of it went through `make
signoff` in one piece (`make signoff 5`), and the installed `signoff`
command, which is the project's sign-off, gave SIGNOFF PASS at both levels
(`talc_slice` 28 checks, `talc_fas` 29), with every one of the project's own
checks passed on the same data. doc/release.rst names what the release holds
and how to rebuild it.

Release 1.3, the RTL in `rtl/`, is release 1.1's design with the read-only
register `CUTOVER_TIMESTAMP` at offset `0x2C` of each output (interface
specification, section Cutover timestamp) and eleven repairs, each with a
bench case in a default run that failed before it (verification plan,
section Design failures). Its layout is that of `make signoff 18` (run
record `make_signoff_18`), whose RTL and flow are those of the tree:

- `talc_slice`: SIGNOFF PASS, 28 checks passed; setup +0.5 ps at SS,
  hold +8.0 ps at FF, static drop 0.35% on VDD and 0.34% on VSS, 78.8 mW;
- `talc_fas`: its sign-off run passed every check that had ended when this
  was written (setup +151.0 ps at SS, hold +12.1 ps at FF, static drop
  0.80% on VDD and 1.02% on VSS); its design-rule check and the checks
  that follow it had not ended, so it has no verdict here;
- the project's own checks: memory slack 55.4 ps (no pin below 50 ps),
  flat timing at SS in every mode (worst setup +0.5 ps inside the
  slices, +4.2 ps at the top; hold +13.5 ps), the flat clock tree at SS
  (499.9 ps late insertion, 46.4 ps skew), scan shift (slice 10 chains of
  510 to 511 flops, top 48 chains of 87 to 511), X propagation and the SLVT
  share (slice 11.3%, top 18.9%) passed; flat timing at FF, the outline
  check and the hand-off views had not ended.

That run was made in two parts in one build folder. A clean checkout of
commit d0fcbca, which holds this RTL, built the slice, whose sign-off then
failed slack alone (-38.0 ps at SS). Commit 7a1f57a adds the slice's last
Vt-swap stage, and `make signoff` of the same checkout moved to that commit
rebuilt the slice from its routing repair on, since the earlier stages'
inputs had not changed, and then the whole top level and both sign-off
runs. The own checks above ran on the same data in a folder of their own.
No single clean checkout of one commit was taken through `make signoff`
end to end for this RTL, and with the top's verdict missing, release 1.3 is
not yet signed off. `signoff/pending` lists nothing.

One fault of the same kind as the repairs is open (plan, section Open
weaknesses): packets behind a long packet of one output are dropped for a
full descriptor queue, so throughput there depends on the depth. Its case,
`long_packet_queue`, fails and is left out of the default runs (verification
plan, section Known misses).

Release 1.2 was to add `CUTOVER_TIMESTAMP` as a functional ECO on release
1.1's layouts and is not signed off (run record `release_1_2_eco_3`).
Release 1.3 takes the register in a new implementation instead. The ECO's
patches and scripts stay in the tree outside the build and CI (`eco/`,
`flow/eco.mk`, `flow/eco_views.mk`, `flow/eco/`, the `eco_*` and
`compare_views.py` scripts, `signoff/*_eco*.toml` and `designs/*_eco.json`),
and `make signoff` runs them at commit 9e5d1ab.

## Targets

Release 1.1's figures come from `make signoff 5`, and the last column's
from `make signoff 9`, of an earlier RTL of release 1.3 (commit 6dfb0be),
whose top-level sign-off run had not ended when it was recorded. The
figures of the current RTL's layout are in the run record
`make_signoff_18` and in section Status. Records are in `runs/`.

| Target (specification) | Bound | Release 1.1 (`make signoff 5`) | Release 1.3 at 6dfb0be (`make signoff 9`) |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | slice +13.5 ps, top +53.1 ps; flat +13.5 ps, inside the slices | slice +1.4 ps (sign-off), top +23.4 ps (flow); flat +5.4 ps inside the slices, +49.5 ps at the top (`out_ready` to an egress data register) |
| Hold at FF | >= 0 with 8 ps uncertainty | slice +4.2 ps, top +5.1 ps; flat +4.2 ps, inside the slices | slice +6.4 ps (sign-off), top +7.0 ps (flow); flat +10.3 ps inside the slices, +7.0 ps at the top |
| Ingress throughput | >= 144 Gb/s | 144.14 Gb/s (bench `workload`) | 144.14 Gb/s |
| Egress throughput | >= 144 Gb/s | 144.14 Gb/s (bench `workload`) | 144.14 Gb/s |
| Ingress port to SRAM write | <= 8 cycles | 6 (bench `workload`) | 6 |
| SRAM read to egress port | <= 9 cycles | 8 (bench `workload`) | 8 |
| Memory BIST on a netlist | <= 20,000 cycles | 5,179 in the bench; passes on the synthesised and final netlists of both levels (gatesim, 24 of 24 each) | 5,231 in the bench; gatesim 24 of 24 at both levels |
| Clock insertion, both levels | <= 595 ps | 502.7 ps late at SS, 348.8 ps at FF | 525.5 ps late at SS, 353.0 ps at FF |
| Clock skew, both levels | <= 100 ps | 54.7 ps at SS, 66.3 ps at FF | 55.5 ps at SS, 54.5 ps at FF |
| Slice utilization | 52% | 53.5% with memories | 54.4% with memories |
| Channels between slices | <= 12 um | 11.61 um | not read in this run; the outline is release 1.1's |
| Die area (outline at freeze) | slice <= 31,200 um2, top <= 155,000 um2 | slice 30,098 um2, top 149,410 um2 | slice 30,098 um2, top 149,410 um2 |
| SLVT share | <= 32% | slice 7.9%, top 18.5% | slice 10.8%, top 19.1% |
| Static IR drop, per rail | <= 2.5% (1.0 slice, 1.5 top) | slice 0.52% VDD, 0.44% VSS; top 0.82% VDD, 1.10% VSS; sum 1.34% VDD, 1.54% VSS | slice 0.34% VDD, 0.38% VSS; top 0.83% VDD, 1.13% VSS; sum 1.17% VDD, 1.51% VSS |
| SRAM path setup slack | >= 50 ps | 77.8 ps (estimate: typical-only SRAM view) | **missed**: 31.0 ps at `u_memory6`, 35.5 ps at `u_memory7` (same estimate) |
| Scan chain length | <= 700 flops | slice 488 to 489, spine 420 to 421 and 85 | slice 497, spine 420 to 421 and 87 |
| Cells as placed (estimate about 106,000) | none set | 154,858: each slice 34,653 against 23,000 planned, the top 16,246 against 14,000. The plan, section Sizing, gives the revised estimate by unit | 160,026: each slice 36,049, the top 15,830 |

The top counts each slice at 49.9 mW in its drop analysis, as the
specification's 4 mW a memory gives. With each slice at its own run's
76.5 mW, the sign-off's solver script, run by hand on the same top layout
(`make signoff 4`), reads 1.23% on VDD and 1.10% on VSS. The top's drop maps
are `runs/talc_fas_drop_VDD.png` and `runs/talc_fas_drop_VSS.png`.

## Outline

| Level | Die (um) | Core (um) | Cells as placed |
|---|---|---|---|
| slice | 209.14 x 143.91 (30,098 um2) | 208.06 x 142.83 (29,717 um2) | 34,653 and 8 memories |
| top | 478.28 x 312.39 (149,410 um2) | 477.74 x 311.85 (148,983 um2) | 16,246 and 4 slices |
| both levels | | | 154,858 and 32 memories |

From the outline check of `make signoff 5`. That of `make signoff 9` read
the same die and core, with 36,049 cells in the slice and 15,830 at the top.

## RTL freeze

The RTL was frozen at commit 344c3ae. Every change since is either the
register `CUTOVER_TIMESTAMP` that release 1.2 adds, with its own bench cases,
or has a failing test as its reason, named in its commit, and the cases run
by default. Release 1.1's changes:

- `pending_room`: a cleared slot with unread words restarts its write pointer
  behind them;
- `malformed_room`: a first word shorter than 12 bytes makes room in a pending
  slot like any other packet;
- `drop_counts` and `committed_room`: every dropped packet counts once, in one
  counter, and a pending slot refuses and counts a packet that would reach an
  unread committed word.

Release 1.3's repairs add eleven cases, listed with what each saw before
its repair in the verification plan, section Design failures. The mutant
draws of release 1.1 caught 29 of 30 at both levels (19 of 20 control), and
the second top-level draw 28 of 30 and 19 of 20. The verification plan
explains each survivor.

One change since has no failing test as its reason, since it keeps the
function: the collars' own copies of the memory test's select and pattern
bits (commits fd8d068 and 5d6dadc), made for the memory slack that the
project's own check measured. The bench, coverage and mutant draws of CI
passed on fd8d068 unchanged.

## Hand-off

`make views` (also run at the end of `make signoff`) writes the GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF and the
mode SDCs of both levels into `build/views/`. doc/integration.rst lists them
with the block's outline, pins, clock, budgets, resets and supplies, and
doc/test_architecture.rst describes the memory BIST and scan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the hardened partition, `spine/` the top-level logic, `talc_fas.sv` |
| `model/` | reference model used by the bench |
| `tb/` | self-checking top-level testbench and its memory model |
| `flow/` | constraints by mode and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | plan, interface specification, verification plan, design review, integration notes, test architecture, release |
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

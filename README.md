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

The routed top level of release 1.1 (`make signoff 5`): the four slices, the
west pair mirrored, with the spine between them.

## Status

Release 1.1 is commit aad9961. A clean checkout of it went through `make
signoff` in one piece (`make signoff 5`), and the installed `signoff`
command, which is the project's sign-off, gave SIGNOFF PASS at both levels:
`talc_slice` with 28 checks passed and `talc_fas` with 29, its check of the
slice's verdict included. Every one of the project's own checks passed on the
same data, flat timing and the flat clock tree of both levels included.
doc/release.rst names what the release holds and how to rebuild it. The
figures below are release 1.1's.

Release 1.3 is under way in `rtl/` and is not signed off yet. It is release
1.1's design with the read-only register `CUTOVER_TIMESTAMP` at offset `0x2C`
of each output (interface specification, section Cutover timestamp) and
eight repairs, each with a bench case that failed before it (verification
plan, section Design failures): a forced cutover that sent its frame start
twice, a search that missed a frame start stored before it started,
takeovers that never came during bursts of short packets, wrong words after
a return into a slot still being read, committed packets lost to a memory
test, one grant per six cycles for a single slice, `BIST_STATUS` showing pass
before done, and the main reset's assertion sampled as data by the register
port. One fault of the same kind is open: packets behind a long packet of
one output are dropped for a full descriptor queue, so throughput there
depends on the depth (plan, section Open weaknesses). Its case,
`long_packet_queue`, fails and is left out of the default runs (verification
plan, section Known misses). A pool of descriptors that repairs it passed the
bench but took the slice to 58.2% utilization against the specification's 52%
(run record `descriptor_pool_1`). `make signoff` builds
both levels anew from `rtl/`. Its first run on release 1.2's RTL (`make
signoff 6`) stopped in the slice's routing ECO on a pin without an access
point, and with that ECO retried the memory test's mux select left memory 7
at 35.0 ps of setup slack against 50. The ECO now retries in a new session,
and every repair stage of the slice works to the memory margin. The second
run (`make signoff 7`, commit ef26dcb, release 1.3's RTL) gave SIGNOFF PASS
for `talc_slice` (27 checks passed, setup +1.4 ps, hold +6.4 ps), with its
lock check not applicable because that clone stood apart from the locked
limits (`signoff lock` in the same clone passed). The top's run had passed
every check that had reported when this was written. The own check of
memory slack read 31.0 ps on memory 6, again from the mux select, and the
flow's own final report read -3.0 ps on `test_si[9]`. Of the two changes
that followed it, the slice's exception for `test_si` was taken back: with it
the slice's placed wire length grew from 379,723 to 476,644 um, and its
global route stopped with 21 overflows (run record `make_signoff_8`).

Release 1.2 was to add `CUTOVER_TIMESTAMP` as a functional ECO on release
1.1's layouts and is not signed off: its route stage, which routes every
start signal net again, left markers under a supply strap pair, missed setup
after routing and moved the slice's views (run record `release_1_2_eco_3`).
Release 1.3 takes the register in a new implementation instead. The ECO's
patches and scripts stay in the tree outside the build and CI (`eco/`,
`flow/eco.mk`, `flow/eco_views.mk`, `flow/eco/`, the `eco_*` and
`compare_views.py` scripts, `signoff/*_eco*.toml` and `designs/*_eco.json`),
and `make signoff` runs them at commit 9e5d1ab.

Release 1.0 (`make signoff 3`) had signed off each level but missed three
of the project's own checks at the boundary between the levels. Release 1.1
fixes them at their causes (plan, sections Slice ports and timing, Clocks,
Timing exceptions and Repair margins):

- every slice input drives one buffer beside its pin, so that the slice's
  timing view no longer counts a long wire behind a pin twice (flat hold at
  FF had read -13.2 ps on the BIST address into two slices);
- the spine's clock delay is chosen by the skew at SS and FF together (flat
  skew at FF had read 115.0 ps against 100 ps);
- the top's repair adds to checks captured inside a slice the 5% derate that
  the slice's timing view leaves out;
- `test_si` has no setup check in func and mbist at the top, where it is
  ignored (flat setup had read -2.8 ps), and the top's sign-off
  configuration lists the pins that feed the slices as a static crossing.

## Targets

Figures come from `make signoff 5` unless a row names another run. Records
are in `runs/`.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | slice +13.5 ps, top +53.1 ps (`out_ready` to an egress data register); flat +13.5 ps, inside the slices | `make signoff 5` |
| Hold at FF | >= 0 with 8 ps uncertainty | slice +4.2 ps, top +5.1 ps; flat +4.2 ps, inside the slices | `make signoff 5` |
| Ingress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Egress throughput | >= 144 Gb/s | 144.14 Gb/s | bench `workload` |
| Ingress port to SRAM write | <= 8 cycles | 6 | bench `workload` |
| SRAM read to egress port | <= 9 cycles | 8 | bench `workload` |
| Memory BIST on a netlist | <= 20,000 cycles | 5,179 in the bench; the memory test passes on the synthesised and final netlists of both levels (gatesim, 24 of 24 each) | `make signoff 5` |
| Clock insertion, both levels | <= 595 ps | 502.7 ps late at SS, 348.8 ps at FF | `make signoff 5` |
| Clock skew, both levels | <= 100 ps | 54.7 ps at SS, 66.3 ps at FF | `make signoff 5` |
| Slice utilization | 52% | 53.5% with memories | `make signoff 5` |
| Channels between slices | <= 12 um | 11.61 um | `make signoff 5` |
| Die area (outline at freeze) | slice <= 31,200 um2, top <= 155,000 um2 | slice 30,098 um2, top 149,410 um2 | `make signoff 5` |
| SLVT share | <= 32% | slice 7.9%, top 18.5% | `make signoff 5` |
| Static IR drop, per rail | <= 2.5% (1.0 slice, 1.5 top) | slice 0.52% VDD, 0.44% VSS; top 0.82% VDD, 1.10% VSS; sum 1.34% VDD, 1.54% VSS | `make signoff 5` |
| SRAM path setup slack | >= 50 ps | 77.8 ps (estimate: typical-only SRAM view) | `make signoff 5` |
| Scan chain length | <= 700 flops | slice 488 to 489, spine 420 to 421 and 85 | `make signoff 5` |
| Cells as placed (estimate about 106,000) | none set | 154,858: each slice 34,653 against 23,000 planned, the top 16,246 against 14,000. The plan, section Sizing, gives the revised estimate by unit | `make signoff 5` |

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

From the outline check of `make signoff 5`.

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

Release 1.3's repairs add eight cases, listed with what each saw before
its repair in the verification plan, section Design failures. The mutant
draws of release 1.1 caught 29 of 30 at both levels (19 of 20 control), and
the second top-level draw 28 of 30 and 19 of 20. The verification plan
explains each survivor.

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

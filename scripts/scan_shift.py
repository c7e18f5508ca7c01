#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def chain_lengths(report):
    lengths = {}
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[5])
    if not lengths:
        sys.exit(f"scan shift: no chain in {report}")
    return [lengths[chain] for chain in sorted(lengths)]


def liberty_files():
    found = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{flavour}_SS_nldm_2\d+\.lib(\.gz)?$")
            names = sorted(name for name in os.listdir(LIBERTY) if pattern.match(name))
            if not names:
                sys.exit(f"scan shift: no SS Liberty for {group} {flavour} in {LIBERTY}")
            found.append(os.path.join(LIBERTY, names[0]))
    return found


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        with open(log) as output:
            print("".join(output.readlines()[-30:]))
        sys.exit(f"scan shift: {command[0]} failed, see {log}")


def testbench(top, lengths, extra_clocks):
    chains = len(lengths)
    cycles = 2 * max(lengths)
    clock_ports = "".join(f"    .{clock}(clk),\n" for clock in extra_clocks)
    reset_ports = "".join(f"    .{reset}(1'b1),\n" for reset in ["rst_n"] + (["reg_rst_n"] if extra_clocks else []))
    length_list = ", ".join(str(length) for length in lengths)
    return f"""`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] test_si = '0;
  wire  [CHAINS-1:0] test_so;
  logic [CHAINS-1:0] sent [CYCLES + 1];
  int mismatches [CHAINS];
  int failed = 0;

  {top} dut (
    .clk(clk),
{clock_ports}{reset_ports}    .test_mode(1'b1),
    .test_se(1'b1),
    .test_si(test_si),
    .test_so(test_so)
  );

  // 100 MHz shift clock
  always #5000 clk = ~clk;

  // Every scan flop inverts, so a bit reaches test_so after LENGTH edges, inverted once per stage
  initial begin
    sent[0] = CHAINS'({{$urandom, $urandom}});
    test_si = sent[0];
    for (int count = 0; count < CYCLES; count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (count + 1 >= LENGTH[chain]) begin
          if (test_so[chain] !== (sent[count + 1 - LENGTH[chain]][chain] ^ LENGTH[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      sent[count + 1] = CHAINS'({{$urandom, $urandom}});
      test_si = sent[count + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d %s", chain, LENGTH[chain],
               CYCLES - LENGTH[chain] + 1, mismatches[chain], mismatches[chain] ? "FAIL" : "ok");
      if (mismatches[chain]) failed++;
    end
    $display("SCAN SHIFT %s: %0d of %0d chains shift", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top")
    parser.add_argument("--slice-chains", help="chain report of the slice, for talc_fas")
    parser.add_argument("--work", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in [args.chains, args.slice_chains] + args.netlists:
        if path and not os.path.isfile(path):
            sys.exit(f"scan shift: {path} is missing")

    # Chain lengths
    # At the top, test_si[8 + 10 * s + i] passes through chain i of u_slice<s> and nothing else
    lengths = chain_lengths(args.chains)
    if args.slice_chains:
        slice_lengths = chain_lengths(args.slice_chains)
        lengths += slice_lengths * 4
    print(f"scan shift: {args.top}, {len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}")

    os.makedirs(args.work, exist_ok=True)
    # Testbench. At the top, reg_clk shifts with clk, both at 100 MHz.
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as output:
        output.write(testbench(args.top, lengths, ["reg_clk"] if args.slice_chains else []))

    # Cell models from Liberty. The clock gate's function is a state table, which Yosys
    # leaves out, so its model is our own.
    cells = os.path.join(args.work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {file}" for file in liberty_files())
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(args.work, "cells.log"))

    # Build and run
    binary_dir = os.path.join(args.work, "obj")
    run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", binary_dir,
         "-MAKEFLAGS", "OPT_FAST=-O1", bench, cells, os.path.join(SCRIPTS, "icg_model.v"),
         os.path.join(SCRIPTS, "fakeram_256x128.v")] + args.netlists,
        os.path.join(args.work, "build.log"))
    log = os.path.join(args.work, "sim.log")
    run([os.path.join(binary_dir, "Vscan_shift_tb")], log)

    with open(log) as output:
        text = output.read()
    print(text.strip())
    if "SCAN SHIFT PASS" not in text:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Functional patch of a routed block from the resynthesised netlist, as Tcl for the ECO stage

import argparse
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, depths, read_directions, read_functions, signatures  # noqa: E402


def database_name(name):
    """The database escapes the brackets of a Verilog name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def unnamed_registers(netlist):
    return sorted((name for name in netlist.instances
                   if re.fullmatch(r"_\d+_", name) and netlist.is_register(name)),
                  key=lambda name: int(name.strip("_")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist that the start database was built from")
    parser.add_argument("--registers", required=True, help="patterns of the registers whose next state changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions for the net signatures")
    parser.add_argument("--start-def", required=True, help="DEF of the start database, for the cells it still has")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    start = Netlist(args.start, directions)

    patterns = {"added": [], "changed": []}
    for line in open(args.registers):
        words = line.split("#")[0].split()
        if words:
            if len(words) != 2 or words[0] not in patterns:
                sys.exit(f"eco_patch: {args.registers}: cannot read '{line.strip()}'")
            patterns[words[0]].append(words[1])

    def matches(name, kind):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns[kind])

    # Registers to patch
    # Synthesis may name the registers of an unchanged memory array differently from one run to the
    # next, so a register is new only where the list says so, and the others must pair up by count.
    registers = {name for name in new.instances if new.is_register(name)}
    start_registers = {name for name in start.instances if start.is_register(name)}
    added = sorted(name for name in registers - start_registers if matches(name, "added"))
    changed = sorted(name for name in registers & start_registers if matches(name, "changed"))
    renamed = len(registers - start_registers) - len(added)
    if renamed != len(start_registers - registers):
        sys.exit(f"eco_patch: {renamed} registers of the patched netlist are not in the start and not listed as "
                 f"added, against {len(start_registers - registers)} of the start that are gone")
    for kind, names in (("added", added), ("changed", changed)):
        for pattern in patterns[kind]:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
                sys.exit(f"eco_patch: {kind} pattern {pattern} matches no register")

    # Registers that synthesis left unnamed are matched by their order, which both runs keep
    new_unnamed = unnamed_registers(new)
    start_unnamed = unnamed_registers(start)
    if len(new_unnamed) != len(start_unnamed):
        sys.exit(f"eco_patch: {len(new_unnamed)} unnamed registers against {len(start_unnamed)} in the start")
    unnamed = dict(zip(new_unnamed, start_unnamed))

    # Nets of the start
    # The cones stop at every net whose values over 4,096 random patterns of the registers equal those of a
    # combinational net of the start netlist, and take that net from the start database. A net that is set
    # or clear in fewer than 64 patterns is never taken: such sparse nets (an address decode, say) can agree
    # on every pattern and still differ. Equivalence is then proved by sign-off's equiv check, which a wrong
    # match fails.
    width = 4096
    functions = read_functions(args.liberty)

    def start_leaf(key):
        return random.Random(key).getrandbits(width)

    def new_leaf(key):
        name = key.split(":")[0]
        if name in unnamed:
            key = unnamed[name] + key[len(name):]
        return start_leaf(key)

    new_values = signatures(new, functions, new_leaf, width)
    start_values = signatures(start, functions, start_leaf, width)
    # Only a gate that the routed start still holds under its own name can give its net
    with open(args.start_def) as start_def:
        text = start_def.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = set(re.findall(r"^\s*- (\S+) ", components, re.M))
    # A start net that lies deeper in its logic than the patch's own would lengthen the patch's paths, so
    # the shallowest of equal nets is taken, and only if it is no deeper than the patch's.
    start_depths = depths(start)
    new_depths = depths(new)
    start_by_value = {}
    for net, value in sorted(start_values.items()):
        driver = start.driver.get(net)
        if driver and driver[0] and not start.is_register(driver[0]) and database_name(driver[0]) in placed:
            if value not in start_by_value or start_depths[net] < start_by_value[value][0]:
                start_by_value[value] = (start_depths[net], driver)
    matched = {net: start_by_value[value][1] for net, value in new_values.items()
               if value in start_by_value and 64 <= bin(value).count("1") <= width - 64
               and start_by_value[value][0] <= new_depths.get(net, 0)}

    cells, leaves = new.cone(added + changed, set(matched))
    for register in added:
        cells.discard(register)

    # Leaves in the start database
    def leaf_reference(net):
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        driver = leaves[net]
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the cone has no driver")
        name, pin = driver
        if name == "net":
            cell, pin = matched[net]
            return f"register {tcl_word(database_name(cell))} {pin}"
        if name is None:
            sys.exit(f"eco_patch: the cone reaches input {pin}, and a port path may not change")
        if name in added:
            return None
        if name in unnamed:
            name = unnamed[name]
        elif name not in start.instances:
            sys.exit(f"eco_patch: leaf register {name} is not in the start netlist")
        return f"register {tcl_word(database_name(name))} {pin}"

    def net_name(net):
        return "eco_net" + re.sub(r"\W", "_", net)

    def cell_name(cell):
        return "eco" + re.sub(r"\W", "_", cell)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_patch.py\n")
        tcl.write(f"# {len(added)} registers added, {len(changed)} changed, {len(cells)} cells in their cones, "
                  f"{len(leaves)} leaves, of which {sum(1 for net in leaves if net in matched)} start nets\n")
        nets = set()
        for cell in sorted(cells):
            master, pins = new.instances[cell]
            for pin, net in pins.items():
                nets.add(net)
        for register in added + changed:
            master, pins = new.instances[register]
            for pin, net in pins.items():
                if pin not in ("CLK",):
                    nets.add(net)
        for net in sorted(nets):
            if net in leaves and leaf_reference(net) is not None:
                tcl.write(f"eco_leaf {tcl_word(net_name(net))} {leaf_reference(net)}\n")
            else:
                tcl.write(f"eco_net {tcl_word(net_name(net))}\n")
        for cell in sorted(cells):
            master, pins = new.instances[cell]
            tcl.write(f"eco_cell {tcl_word(cell_name(cell))} {master}\n")
            for pin, net in sorted(pins.items()):
                tcl.write(f"eco_pin {tcl_word(cell_name(cell))} {pin} {tcl_word(net_name(net))}\n")
        for register in added:
            master, pins = new.instances[register]
            tcl.write(f"eco_register {tcl_word(database_name(register))} {master}\n")
            for pin, net in sorted(pins.items()):
                if pin != "CLK":
                    tcl.write(f"eco_pin {tcl_word(database_name(register))} {pin} {tcl_word(net_name(net))}\n")
        for register in changed:
            master, pins = new.instances[register]
            tcl.write(f"eco_rewire {tcl_word(database_name(register))} D {tcl_word(net_name(pins['D']))}\n")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} changed, {len(cells)} cells in their cones, "
          f"{len(leaves)} leaves, of which {sum(1 for net in leaves if net in matched)} start nets")


if __name__ == "__main__":
    main()

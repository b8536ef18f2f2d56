#!/usr/bin/env python3
"""Fan-in cones of the changed registers, as a patch for the routed top.

Reads the netlist synthesized from the changed RTL and the list of registers
whose next state differs from release 1.0, and writes the cells that compute
those registers' data inputs, back to registers, ports and macro pins, as
a Tcl dictionary that flow/top/eco_patch.tcl sources, and as JSON. Registers keep their names, so a leaf is
named by its instance and pin and found in the routed database.
"""

import argparse
import json
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?dfrbp|dll|dfrbpq|sdfrbpq)")
LEAF_MASTER = re.compile(r"^(sg13g2_(s?dfrbp|dll|s?dfrbpq|slgcp)|RM_IHPSG13|fal_lane)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CONTROL_PINS = ("CLK", "RESET_B")


def read_netlist(path):
    """Instances as (master, name, {pin: net}), and the input ports."""
    text = open(path).read()
    header_end = text.index(");")
    body = text[header_end + 2:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        instances.append((master, name, connections))
    return instances, inputs


def tcl(value):
    """A value as a Tcl word: dictionaries and lists nest in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if any(mark in text for mark in "{}\\"):
        sys.exit(f"eco cones: name {text} can't be written as a Tcl word")
    return "{" + text + "}"


def output_pin(master, pin):
    if master.startswith("RM_IHPSG13"):
        return pin.startswith("A_DOUT")
    if master == "fal_lane":
        return pin.startswith(("out_", "cnt_", "scan_out"))
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--baseline", required=True, help="netlist of release 1.0, for the register names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, inputs = read_netlist(args.netlist)
    baseline, _ = read_netlist(args.baseline)
    old_registers = {name for master, name, _ in baseline if REGISTER.match(master)}

    by_name = {}
    driver = {}
    for master, name, pins in instances:
        by_name[name] = (master, pins)
        for pin, net in pins.items():
            if output_pin(master, pin):
                if net in driver:
                    sys.exit(f"eco cones: net {net} has two drivers")
                driver[net] = (name, pin)

    registers = {name for name, (master, _) in by_name.items() if REGISTER.match(master)}
    new_registers = sorted(registers - old_registers)
    gone = sorted(old_registers - registers)
    if gone:
        sys.exit(f"eco cones: registers of release 1.0 are gone: {gone[:5]}")

    # Registers that read a new register have changed too; the comparison
    # of the two netlists can't pair them, since the new ones have no partner.
    reaches = {}

    def reaches_new(net):
        if net in reaches:
            return reaches[net]
        reaches[net] = False
        if net in driver:
            name, pin = driver[net]
            master, pins = by_name[name]
            if LEAF_MASTER.match(master):
                reaches[net] = name in new_registers
            else:
                reaches[net] = any(reaches_new(other) for cell_pin, other in pins.items()
                                   if not output_pin(master, cell_pin))
        return reaches[net]

    sys.setrecursionlimit(100000)
    readers = {name for name in registers - set(new_registers) if reaches_new(by_name[name][1]["D"])}

    changed = set(readers)
    for line in open(args.changed):
        line = line.strip()
        if line:
            if line not in registers:
                sys.exit(f"eco cones: changed register {line} is not in the netlist")
            changed.add(line)
    changed.update(new_registers)

    # cones
    # A net is a leaf where a register, a macro, a lane, a clock gate or an
    # input port drives it. Every other driver is copied, once, however many
    # cones share it.
    cells = {}
    nets = {}

    def reference(net):
        if net in nets:
            return nets[net]
        if net in inputs:
            ref = {"port": net}
        elif net not in driver:
            sys.exit(f"eco cones: net {net} has no driver")
        else:
            name, pin = driver[net]
            master, pins = by_name[name]
            if LEAF_MASTER.match(master):
                ref = {"inst": name, "pin": pin}
            else:
                ref = {"net": f"eco_net_{len(nets)}"}
                nets[net] = ref
                cell = {"name": f"eco_cell_{len(cells)}", "master": master, "pins": {}}
                cells[name] = cell
                for cell_pin, cell_net in sorted(pins.items()):
                    if output_pin(master, cell_pin):
                        cell["pins"][cell_pin] = ref
                    else:
                        cell["pins"][cell_pin] = reference(cell_net)
                return ref
        nets[net] = ref
        return ref

    patch_registers = {}
    for name in sorted(changed):
        master, pins = by_name[name]
        entry = {"master": master, "new": name in new_registers, "data": reference(pins["D"])}
        if entry["new"]:
            # Clock and reset come from the nets of registers that share them
            # in the changed netlist, and the patch picks the nearest with room.
            entry["control"] = {}
            for pin in CONTROL_PINS:
                entry["control"][pin] = sorted(
                    other for other, (other_master, other_pins) in by_name.items()
                    if other in old_registers and REGISTER.match(other_master) and other_pins.get(pin) == pins[pin]
                )
                if not entry["control"][pin]:
                    sys.exit(f"eco cones: no register of release 1.0 shares {name}/{pin}")
            entry["q"] = pins.get("Q")
        patch_registers[name] = entry

    out = {
        "registers": patch_registers,
        "cells": sorted(cells.values(), key=lambda cell: int(cell["name"].split("_")[-1])),
        "new_registers": new_registers,
        "readers": sorted(readers),
    }
    with open(args.out, "w") as handle:
        json.dump(out, handle, indent=1)
    with open(args.out.removesuffix(".json") + ".tcl", "w") as handle:
        handle.write("# generated by scripts/eco_cones.py\n")
        handle.write(f"set patch {tcl(out)}\n")
    print(f"eco cones: {len(changed)} registers ({len(new_registers)} new, {len(readers)} reading them), "
          f"{len(cells)} cells, "
          f"{len(nets)} nets")


if __name__ == "__main__":
    main()

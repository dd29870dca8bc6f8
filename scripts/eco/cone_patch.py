#!/usr/bin/env python3
"""Cells of a functional ECO: the input cones of the changed registers in a synthesized netlist."""

import argparse
import fnmatch
import json
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def liberty_outputs(paths):
    """Output pins of every cell in the Liberty files"""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the ports by direction"""
    cells = {}
    ports = {"input": set(), "output": set()}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        declared = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if declared:
            direction, _, high, low, name = declared.groups()
            if high is None:
                ports[direction].add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            index += 1
            continue
        found = CELL.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire"):
            master, name = found.group(1), net_name(found.group(2))
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                pin = PIN.match(lines[index])
                if not pin:
                    raise SystemExit(f"cone_patch: unread line {index + 1}: {lines[index]!r}")
                pins[pin.group(1)] = net_name(pin.group(2))
                index += 1
            cells[name] = (master, pins)
        index += 1
    return cells, ports


def is_sequential(master):
    return bool(re.search(r"df|dll|dlh|lgcp|^RM_", master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    cells, ports = read_netlist(args.netlist)
    print(f"cone_patch: {len(cells)} cells read from {args.netlist}")


    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            raise SystemExit(f"cone_patch: {master} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    registers = sorted(name for name, (master, _) in cells.items()
                       if is_sequential(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        raise SystemExit("cone_patch: no register matches the patterns")
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            raise SystemExit(f"cone_patch: no register matches {pattern}")

    # Walk back from each D pin to registers, ports and constants
    cone = set()
    leaves = set()
    pending = [cells[name][1]["D"] for name in registers]
    for name in registers:
        for pin, net in cells[name][1].items():
            if pin not in ("D", "CLK", "Q"):
                leaves.add(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[hb][01]", net):
            leaves.add(net)
            continue
        if net in ports["input"] or net not in drivers:
            leaves.add(net)
            continue
        driver, _ = drivers[net]
        master, pins = cells[driver]
        if is_sequential(master) or master.startswith("sg13g2_tie"):
            leaves.add(net)
            continue
        cone.add(driver)
        for pin, other in pins.items():
            if pin not in outputs[master]:
                pending.append(other)

    # Describe each leaf by its driver and by register pins that it reaches
    described = {}
    for net in sorted(leaves):
        entry = {"anchors": []}
        if re.fullmatch(r"\d+'[hb][01]", net):
            entry["kind"] = "constant"
            entry["value"] = int(net[-1])
        elif net in drivers and cells[drivers[net][0]][0].startswith("sg13g2_tie"):
            entry["kind"] = "constant"
            entry["value"] = 1 if drivers[net][1] == "L_HI" else 0
        elif net in ports["input"]:
            entry["kind"] = "port"
            entry["port"] = net
        elif net in drivers and is_sequential(cells[drivers[net][0]][0]):
            entry["kind"] = "register"
            entry["inst"], entry["pin"] = drivers[net]
        else:
            entry["kind"] = "net"
        for name, pin in loads.get(net, []):
            if name in cone or name in registers or not is_sequential(cells[name][0]):
                continue
            if pin in ("D", "SCD"):
                continue
            entry["anchors"].append([name, pin])
        if entry["kind"] == "net" and not entry["anchors"]:
            raise SystemExit(f"cone_patch: leaf {net} has no register driver and no register load to find it by")
        described[net] = entry

    patch = {
        "netlist": args.netlist,
        "registers": [{"name": name, "master": cells[name][0], "pins": cells[name][1]} for name in registers],
        "cells": [{"name": name, "master": cells[name][0], "pins": cells[name][1]} for name in sorted(cone)],
        "leaves": described,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    counts = {}
    for name in cone:
        counts[cells[name][0]] = counts.get(cells[name][0], 0) + 1
    print(f"cone_patch: {len(registers)} registers, {len(cone)} cells in their input cones, {len(described)} leaves")
    for master in sorted(counts):
        print(f"cone_patch:   {master} {counts[master]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Timing endpoints behind a logic patch: register, clock gate and macro input pins reached from the patch's cells and
moved pins through logic, in a layout netlist."""
import argparse
import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
ENDPOINT = re.compile(r"^(SDF|DFF|ICG|fakeregfile_)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    for statement in re.split(r";(?=\s)", text):
        found = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found[1] in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = found.groups()
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in PIN.findall(body)})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    cells = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # SOURCES
    stack = []
    for line in open(arguments.patch):
        words = line.split()
        if not words or words[0] not in ("cell", "connect"):
            continue
        name = words[1].replace("\\[", "[").replace("\\]", "]")
        if name not in cells:
            continue
        master, pins = cells[name]
        stack.extend(net for pin, net in pins.items() if pin in OUTPUT_PINS)
        if words[0] == "connect":
            stack.append(pins.get(words[2], ""))

    # FORWARD THROUGH LOGIC
    seen = set()
    endpoints = set()
    while stack:
        net = stack.pop()
        if net in seen or not net:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = cells[name]
            if ENDPOINT.match(master):
                if pin not in ("CLK", "clk"):
                    endpoints.add(f"{name}/{pin}")
                continue
            stack.extend(value for output, value in pins.items() if output in OUTPUT_PINS)
    with open(arguments.out, "w") as handle:
        for endpoint in sorted(endpoints):
            handle.write(endpoint + "\n")
    print(f"{len(endpoints)} endpoints behind the patch, {len(seen)} nets, written to {arguments.out}")


if __name__ == "__main__":
    main()

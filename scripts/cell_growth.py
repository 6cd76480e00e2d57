#!/usr/bin/env python3
"""Cells that each stage adds and removes, by cause, from the instance lists of the stage databases."""
import argparse
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|fakeregfile)")
CAUSES = [
    ("spares", lambda name, master: re.match(r"^spare_\d+_\d+_\d+$", name)),
    ("ports", lambda name, master: re.match(r"^(input|output)\d+$", name)),
    ("ties", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("clock", lambda name, master: re.match(r"^(clkbuf|clkload|clk_|cts)", name)),
    ("hold", lambda name, master: re.match(r"^hold\d+$", name)),
    ("repair", lambda name, master: re.match(r"^(rebuffer|split|gain|wire|max_cap|max_length|fanout|load_slew)\d+$",
                                             name)),
    ("remap", lambda name, master: re.match(r"^remap\d+$", name)),
]
NAMES = [cause for cause, _ in CAUSES] + ["netlist"]


def cause_of(name, master):
    base = name.replace("\\", "").split("/")[-1]
    for cause, test in CAUSES:
        if test(base, master):
            return cause
    return "netlist"


def read_cells(path):
    cells = {}
    for line in open(path):
        name, master = line.split()
        if not PHYSICAL.match(master):
            cells[name] = master
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=instance list, in flow order, the floorplan first")
    args = parser.parse_args()
    print(f"{'stage':10} {'cells':>7}  " + "  ".join(f"{cause:>13}" for cause in NAMES))
    previous = None
    for stage in args.stages:
        label, path = stage.split("=", 1)
        cells = read_cells(path)
        added = dict.fromkeys(NAMES, 0)
        removed = dict.fromkeys(NAMES, 0)
        if previous is None:
            for name, master in cells.items():
                added[cause_of(name, master)] += 1
        else:
            for name in cells.keys() - previous.keys():
                added[cause_of(name, cells[name])] += 1
            for name in previous.keys() - cells.keys():
                removed[cause_of(name, previous[name])] += 1
        print(f"{label:10} {len(cells):7d}  " + "  ".join(f"{added[c]:+6d}/{-removed[c]:<+6d}" for c in NAMES))
        previous = cells


if __name__ == "__main__":
    main()

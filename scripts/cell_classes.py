#!/usr/bin/env python3
"""Growth from the synthesized netlist to the placed cells, by class, for one or more products.

Each product gives the instance lists (name and master, one a line) of its floorplan database, which holds the
synthesized netlist with its flops swapped for their scan twins and the taps, and of its final layout. A class is
told by the name that the stage gives the cell (scripts/cell_growth.py); cell areas come from the LEF files.
"""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_growth import cause_of  # noqa: E402

CLASSES = [("clock", "clock buffers"), ("hold", "hold buffers"), ("repair", "repair buffers"), ("remap", "remapped logic"),
           ("ports", "port buffers"), ("ties", "ties"), ("spares", "spares"), ("taps", "taps")]


def read(path):
    cells = {}
    for line in open(path):
        name, master = line.split()
        if master.startswith(("FILLER", "fakeregfile")):
            continue
        cells[name] = master
    return cells


def class_of(name, master):
    return "taps" if master.startswith("TAPCELL") else cause_of(name, master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("products", nargs="+", help="NAME=FLOORPLAN_LIST,FINAL_LIST")
    args = parser.parse_args()
    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(),
                                              re.M | re.S):
            sizes[name] = float(width) * float(height)
    header = ["synthesized", "kept", "resized"] + [label for _, label in CLASSES] + ["placed"]
    print(f"{'product':18s} " + " ".join(f"{label:>15s}" for label in header))
    for product in args.products:
        label, paths = product.split("=", 1)
        start_path, final_path = paths.split(",")
        start, final = read(start_path), read(final_path)
        synthesized = {name: master for name, master in start.items() if class_of(name, master) == "netlist"}
        kept = [name for name in synthesized if name in final]
        resized = sum(1 for name in kept if final[name] != synthesized[name])
        counts = {key: [0, 0.0] for key, _ in CLASSES}
        for name, master in final.items():
            key = class_of(name, master)
            if key in counts:
                counts[key][0] += 1
                counts[key][1] += sizes.get(master, 0.0)
        def cell(count, area):
            return f"{count:6d} {area:7.1f}"
        synth_area = sum(sizes.get(master, 0.0) for master in synthesized.values())
        kept_area = sum(sizes.get(final[name], 0.0) for name in kept)
        placed_area = sum(sizes.get(master, 0.0) for master in final.values())
        missing = sorted({master for master in final.values() if master not in sizes})
        if missing:
            sys.exit(f"no size for {', '.join(missing[:5])}")
        row = [cell(len(synthesized), synth_area), cell(len(kept), kept_area), f"{resized:15d}"] + \
              [cell(*counts[key]) for key, _ in CLASSES] + [cell(len(final), placed_area)]
        print(f"{label:18s} " + " ".join(f"{value:>15s}" for value in row))
    print("each class: cells and um2; synthesized counts the scan-swapped netlist, placed every cell but fillers and SRAMs")


if __name__ == "__main__":
    main()

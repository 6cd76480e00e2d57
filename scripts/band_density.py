#!/usr/bin/env python3
"""Free-row density by band and in front of each SRAM column's pins, from a layout's DEF.

The bands are those of the floorplan report. Free rows are the rows less their taps; cells (fillers left out) count in
the band that holds their centre. The strip in front of a column is the given depth of rows west of its pin keep-out
over the column's height, where the release's first placed run read its worst congestion (in front of copy A).
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--floorplan", required=True, help="floorplan report with the band table")
parser.add_argument("--strip", type=float, default=10.0, help="depth of the strip in front of each column, um")
parser.add_argument("--keepout", type=float, required=True, help="pin keep-out depth, um")
args = parser.parse_args()

sizes = {}
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size[1]), float(size[2]))

bands = []
for line in open(args.floorplan):
    match = re.match(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+\(\d+ cells\)", line)
    if match:
        bands.append((match[1], float(match[2]), float(match[3])))
if not bands:
    sys.exit(f"no band table in {args.floorplan}")

text = open(args.def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
rows = []
for x, y, count, step in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text):
    rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
row_height = 0.27
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)[1]
cells, taps, macros = [], [], []
for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)(?: \+ \w+ ?\S*)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     components):
    if master not in sizes:
        sys.exit(f"no size for {master}")
    width, height = sizes[master]
    x0, y0 = int(x) / dbu, int(y) / dbu
    entry = (x0, y0, x0 + width, y0 + height, width * height)
    if master.startswith("fakeregfile"):
        macros.append((name, master, *entry))
    elif master.startswith("TAPCELL"):
        taps.append(entry)
    elif not master.startswith("FILLER"):
        cells.append(entry)


def free(x0, x1, y0=-1e9, y1=1e9):
    area = 0.0
    for rx0, ry, rx1 in rows:
        if ry < y0 - 1e-6 or ry + row_height > y1 + 1e-6:
            continue
        area += max(0.0, min(x1, rx1) - max(x0, rx0)) * row_height
    for tx0, ty0, tx1, ty1, _ in taps:
        if y0 - 1e-6 <= ty0 and ty1 <= y1 + 1e-6:
            area -= max(0.0, min(x1, tx1) - max(x0, tx0)) * (ty1 - ty0)
    return area


def used(x0, x1, y0=-1e9, y1=1e9):
    return sum(size for cx0, cy0, cx1, cy1, size in cells
               if x0 <= (cx0 + cx1) / 2 < x1 and y0 <= (cy0 + cy1) / 2 < y1)


core_x0 = min(row[0] for row in rows)
core_x1 = max(row[2] for row in rows)
print(f"{args.def_path}: {len(cells)} cells (fillers and taps left out), {sum(c[4] for c in cells):.1f} um2")
print(f"{'area':34s} {'x0':>7s} {'x1':>7s} {'free rows':>10s} {'cells':>9s} density")
total_free, total_used = free(core_x0, core_x1), used(core_x0, core_x1)
print(f"{'block':34s} {core_x0:7.2f} {core_x1:7.2f} {total_free:10.1f} {total_used:9.1f} {total_used / total_free:.3f}")
for name, x0, x1 in bands:
    print(f"{'band ' + name:34s} {x0:7.2f} {x1:7.2f} {free(x0, x1):10.1f} {used(x0, x1):9.1f} {used(x0, x1) / free(x0, x1):.3f}")
columns = {}
for name, master, x0, y0, x1, y1, _ in macros:
    column = columns.setdefault(round(x0, 3), [x0, y0, x1, y1, []])
    column[1], column[3] = min(column[1], y0), max(column[3], y1)
    column[4].append(name.split("/")[0] + ("." + re.sub(r"\\", "", name.split("/")[1].split(".u_sram")[0]) if "/" in name else ""))
for x, (x0, y0, x1, y1, names) in sorted(columns.items()):
    sx1 = x0 - args.keepout
    sx0 = sx1 - args.strip
    label = f"front of column x {x0:.2f}"
    f = free(sx0, sx1, y0, y1)
    u = used(sx0, sx1, y0, y1)
    print(f"{label:34s} {sx0:7.2f} {sx1:7.2f} {f:10.1f} {u:9.1f} {u / f if f else 0:.3f}  ({', '.join(sorted(names))})")

#!/usr/bin/env python3
"""Pin table of the block by port group, and its supply straps, from a DEF, as reStructuredText."""
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)

signals = defaultdict(list)
supplies = defaultdict(list)
for entry in re.split(r"\n\s*(?=- )", pins_text.strip()):
    name = re.match(r"- (\S+)", entry).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
    for port in entry.split("+ PORT")[1:]:
        layer = re.search(r"\+ LAYER (\S+)", port).group(1)
        x, y = (int(value) for value in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port).groups())
        if "USE POWER" in entry or "USE GROUND" in entry:
            for x0, x1 in re.findall(r"\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", port):
                supplies[name].append((x + (int(x0) + int(x1)) / 2) / dbu)
            continue
        x0, y0, x1, y1 = (int(value) for value in re.search(
            r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port).groups())
        if x + x0 <= die[0]:
            edge, offset = "west", y
        elif x + x1 >= die[2]:
            edge, offset = "east", y
        elif y + y0 <= die[1]:
            edge, offset = "south", x
        elif y + y1 >= die[3]:
            edge, offset = "north", x
        else:
            raise SystemExit(f"pin {name} does not touch the die edge")
        base = re.sub(r"\[\d+\]$", "", name)
        signals[base].append((edge, layer, offset / dbu, direction.lower()))


def row(cells):
    return "   * - " + "\n     - ".join(cells)


print(".. list-table::\n   :header-rows: 1\n")
print(row(["Port", "Bits", "Direction", "Edge", "Layer", "Offset (um)"]))
order = {"west": 0, "south": 1, "north": 2, "east": 3}
for base, entries in sorted(signals.items(), key=lambda item: (order[item[1][0][0]], min(e[2] for e in item[1]))):
    edges = sorted({entry[0] for entry in entries})
    layers = sorted({entry[1] for entry in entries})
    offsets = sorted(entry[2] for entry in entries)
    span = f"{offsets[0]:.3f}" if len(offsets) == 1 else f"{offsets[0]:.3f} to {offsets[-1]:.3f}"
    print(row([f"``{base}``", str(len(entries)), entries[0][3], ", ".join(edges), ", ".join(layers), span]))
print()
for name, centres in sorted(supplies.items()):
    centres = sorted(set(round(centre, 3) for centre in centres))
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    print(f"{name}: {len(centres)} M7 straps, centres {centres[0]:.3f} to {centres[-1]:.3f} um, "
          f"pitch {', '.join(f'{step:.3f}' for step in steps)} um")

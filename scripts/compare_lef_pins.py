#!/usr/bin/env python3
"""Compares the pins of two LEF abstracts of one macro: its size, and each pin's direction, use and shapes.

With --order, for a block of another outline: each pin's direction, use and layers, the edge it stands on, and the
order of the pins along each edge, but not the size or the positions. --apart PREFIX takes the pins whose names
start so out of their edge's order and compares their order among themselves; --fixed PREFIX holds the pins whose
names start so at the same offset along their edge.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--order", action="store_true")
parser.add_argument("--apart", action="append", default=[])
parser.add_argument("--fixed", action="append", default=[])
parser.add_argument("base_path")
parser.add_argument("new_path")
parser.add_argument("macro")
options = parser.parse_args()
order = options.order
base_path, new_path, macro = options.base_path, options.new_path, options.macro


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL macro {macro} not found in {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body[1], re.M)
    if not size:
        sys.exit(f"FAIL macro {macro} has no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body[1], re.M | re.S):
        fields = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                fields.append(tuple(words))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                fields.append((layer, *words[1:5]))
        pins[name] = sorted(fields)
    if not pins:
        sys.exit(f"FAIL no pin in {path}")
    return (size[1], size[2]), pins


base_size, base_pins = read(base_path)
new_size, new_pins = read(new_path)
faults = []
if order:
    def placement(size, pins):
        """Each signal pin's kind (direction, use, layers) and edge, and the pins of each edge in order."""
        width, height = float(size[0]), float(size[1])
        kinds, edges = {}, {}
        for name, fields in pins.items():
            rects = [field for field in fields if field[0] not in ("DIRECTION", "USE", "SHAPE")]
            kind = tuple(field for field in fields if field[0] in ("DIRECTION", "USE")) + \
                tuple(sorted({rect[0] for rect in rects}))
            kinds[name] = kind
            if ("USE", "POWER") in kind or ("USE", "GROUND") in kind or not rects:
                continue
            x0, y0, x1, y1 = (float(value) for value in rects[0][1:5])
            gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            edge = min(gaps, key=gaps.get)
            group = next((prefix for prefix in options.apart if name.startswith(prefix)), "")
            offset = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            edges.setdefault((edge, group), []).append((offset, name))
        offsets = {name: offset for entries in edges.values() for offset, name in entries}
        return kinds, {key: [name for _, name in sorted(entries)] for key, entries in edges.items()}, offsets

    base_kinds, base_edges, base_offsets = placement(base_size, base_pins)
    new_kinds, new_edges, new_offsets = placement(new_size, new_pins)
    fixed = 0
    for name in sorted(set(base_offsets) & set(new_offsets)):
        if any(name.startswith(prefix) for prefix in options.fixed):
            fixed += 1
            if abs(base_offsets[name] - new_offsets[name]) > 1e-6:
                faults.append(f"pin {name} stands at {new_offsets[name]:.3f} um, was {base_offsets[name]:.3f} um")
    for name in sorted(set(base_kinds) | set(new_kinds)):
        if name not in new_kinds:
            faults.append(f"pin {name} is gone")
        elif name not in base_kinds:
            faults.append(f"pin {name} is new")
        elif base_kinds[name] != new_kinds[name]:
            faults.append(f"pin {name} differs in direction, use or layers")
    for edge, group in sorted(set(base_edges) | set(new_edges)):
        if base_edges.get((edge, group), []) != new_edges.get((edge, group), []):
            which = f"the {group}* pins" if group else "the pins"
            faults.append(f"{which} of the {edge} edge stand in another order or set")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    counts = ", ".join(f"{edge}{' ' + group + '*' if group else ''} {len(names)}"
                       for (edge, group), names in sorted(new_edges.items()))
    print(f"{verdict} {len(new_kinds)} pins of {macro}, kinds, edges and order along each edge ({counts}), {fixed} at "
          f"the same offset, against {base_path}: {len(faults)} differences; size {new_size[0]} x {new_size[1]}, "
          f"was {base_size[0]} x {base_size[1]}")
    sys.exit(1 if faults else 0)
if base_size != new_size:
    faults.append(f"size {new_size[0]} x {new_size[1]}, was {base_size[0]} x {base_size[1]}")
for name in sorted(set(base_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append(f"pin {name} is gone")
    elif name not in base_pins:
        faults.append(f"pin {name} is new")
    elif base_pins[name] != new_pins[name]:
        faults.append(f"pin {name} differs")
for fault in faults[:20]:
    print(f"FAIL {fault}")
shapes = sum(len(fields) for fields in new_pins.values())
verdict = "FAIL" if faults else "PASS"
print(f"{verdict} {len(new_pins)} pins of {macro} ({shapes} fields) and its size {new_size[0]} x {new_size[1]} "
      f"against {base_path}: {len(faults)} differences")
sys.exit(1 if faults else 0)

#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the abstract")
parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
parser.add_argument("--tech", required=True, help="technology LEF, for the layer order and pitches")
parser.add_argument("--top", required=True)
parser.add_argument("--top-layer", required=True, help="highest layer the block may use")
args = parser.parse_args()

failed = False


def fail(message):
    global failed
    failed = True
    print(f"FAIL {message}")


# TECHNOLOGY
layers = []
routing = []
pitch = {}
for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", open(args.tech).read(), re.M | re.S):
    layers.append(name)
    if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
        routing.append(name)
        found = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        pitch[name] = float(found[1]) if found else 0.0
if args.top_layer not in routing:
    sys.exit(f"FAIL {args.top_layer} is no routing layer of {args.tech}")
blocked = routing[: routing.index(args.top_layer) + 1]
above = layers[layers.index(args.top_layer) + 1:]

# FINAL DEF
text = open(args.def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
origin_x, origin_y = die[0], die[1]
die_width, die_height = die[2] - die[0], die[3] - die[1]

# Shapes of a pin are given about its placed point and turned with its orientation.
turn = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
def_pins = {}
section = re.search(r"^PINS \d+ ;\s*$(.*?)^END PINS", text, re.M | re.S)[1]
for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
    name = entry.split()[0]
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    if "POLYGON" in entry or "VIA" in entry:
        fail(f"DEF pin {name} has a polygon or via shape, which this check does not read")
    shapes = []
    for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            fail(f"DEF pin {name} is not placed")
            continue
        at_x, at_y, orientation = int(place[1]), int(place[2]), place[3]
        for layer, *corner in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in corner)
            points = [turn[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(at_x + x - origin_x for x, _ in points)
            ys = sorted(at_y + y - origin_y for _, y in points)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    def_pins[name] = (direction[1] if direction else None, use[1] if use else "SIGNAL", sorted(shapes))

# ABSTRACT
text = open(args.lef).read()
macro = re.search(rf"^MACRO {re.escape(args.top)}\s*$(.*?)^END {re.escape(args.top)}\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"FAIL macro {args.top} not found in {args.lef}")
body = macro[1]


def to_dbu(value):
    return round(float(value) * dbu)


def read_shapes(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (to_dbu(value) for value in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            fail(f"LEF has a {words[0]} shape, which this check does not read")
    return shapes


lef_pins = {}
for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
    direction = re.search(r"^\s*DIRECTION (\S+) ;", pin, re.M)
    use = re.search(r"^\s*USE (\S+) ;", pin, re.M)
    lef_pins[name] = (direction[1] if direction else None, use[1] if use else "SIGNAL", sorted(read_shapes(pin)))
found = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
obstructions = read_shapes(found[1]) if found else []

# SIZE
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
if not size or (to_dbu(size[1]), to_dbu(size[2])) != (die_width, die_height):
    fail(f"LEF SIZE {size[1] + ' BY ' + size[2] if size else 'missing'} is not the DEF die, "
         f"{die_width / dbu} by {die_height / dbu} um")
elif origin and (to_dbu(origin[1]), to_dbu(origin[2])) != (0, 0):
    fail(f"LEF ORIGIN {origin[1]} {origin[2]} is not at the die's corner")
else:
    print(f"PASS size {size[1]} by {size[2]} um, the DEF die area")

# PINS
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"DEF pin {name} is missing from the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"LEF pin {name} is not in the DEF")
mismatched = 0
for name in sorted(set(def_pins) & set(lef_pins)):
    (def_direction, def_use, def_shapes), (lef_direction, lef_use, lef_shapes) = def_pins[name], lef_pins[name]
    if (def_direction, def_use) != (lef_direction, lef_use):
        fail(f"pin {name} is {def_direction} {def_use} in the DEF, {lef_direction} {lef_use} in the LEF")
        mismatched += 1
    elif def_shapes != lef_shapes:
        fail(f"pin {name} shapes differ: DEF {def_shapes[:3]}, LEF {lef_shapes[:3]}")
        mismatched += 1
shape_count = sum(len(pin[2]) for pin in lef_pins.values())
pin_layers = sorted({shape[0] for pin in lef_pins.values() for shape in pin[2]}, key=layers.index)
supply = sum(1 for pin in lef_pins.values() if pin[1] in ("POWER", "GROUND"))
if def_pins and set(def_pins) == set(lef_pins) and not mismatched:
    print(f"PASS {len(lef_pins)} pins ({len(lef_pins) - supply} signal, {supply} supply) with {shape_count} shapes "
          f"on {', '.join(pin_layers)} match the DEF in name, direction, use, layer and rectangle")
else:
    fail(f"{mismatched} of {len(lef_pins)} LEF pins differ from the DEF")

# OBSTRUCTIONS
# Each blocked layer must be obstructed over the whole outline, except within one
# track pitch of a pin shape on that layer, and no obstruction may cover a pin.
pin_shapes = [shape for pin in lef_pins.values() for shape in pin[2]]
for layer in blocked:
    covers = [shape[1:] for shape in obstructions if shape[0] == layer]
    pins = [shape[1:] for shape in pin_shapes if shape[0] == layer]
    reach = round(pitch[layer] * dbu)
    windows = [(max(0, x0 - reach), max(0, y0 - reach), min(die_width, x1 + reach), min(die_height, y1 + reach))
               for x0, y0, x1, y1 in pins]
    outside = [rect for rect in covers if rect[0] < 0 or rect[1] < 0 or rect[2] > die_width or rect[3] > die_height]
    if outside:
        fail(f"{layer} obstruction {outside[0]} reaches past the outline")
    xs = numpy.unique([0, die_width] + [value for rect in covers + windows + pins for value in (rect[0], rect[2])])
    ys = numpy.unique([0, die_height] + [value for rect in covers + windows + pins for value in (rect[1], rect[3])])
    xs, ys = xs[(xs >= 0) & (xs <= die_width)], ys[(ys >= 0) & (ys <= die_height)]

    def paint(rects):
        grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
        for x0, y0, x1, y1 in rects:
            grid[numpy.searchsorted(xs, max(x0, 0)):numpy.searchsorted(xs, min(x1, die_width)),
                 numpy.searchsorted(ys, max(y0, 0)):numpy.searchsorted(ys, min(y1, die_height))] = True
        return grid

    area = numpy.outer(numpy.diff(xs), numpy.diff(ys)) / dbu**2
    covered, allowed, pinned = paint(covers), paint(windows), paint(pins)
    open_area = area[~covered & ~allowed].sum()
    free_area = area[~covered].sum()
    over_pins = area[covered & pinned].sum()
    if open_area > 0:
        spot = numpy.argwhere(~covered & ~allowed)[0]
        fail(f"{layer} leaves {open_area:.4f} um2 of the outline open away from the pins, "
             f"first at x {xs[spot[0]] / dbu}, y {ys[spot[1]] / dbu}")
    elif over_pins > 0:
        fail(f"{layer} obstruction covers {over_pins:.4f} um2 of its pins")
    elif not covers:
        fail(f"{layer} has no obstruction")
    else:
        print(f"PASS {layer} obstructed over {area.sum() - free_area:.2f} of {area.sum():.2f} um2 "
              f"in {len(covers)} rectangles, open {free_area:.3f} um2 round {len(pins)} pin shapes")

# LAYERS ABOVE THE BLOCK
# The chip's power grid owns these, so neither a pin nor an obstruction may lie on them.
taken = sorted({shape[0] for shape in obstructions + pin_shapes if shape[0] in above}, key=layers.index)
if taken:
    fail(f"the LEF has shapes on {', '.join(taken)}, above {args.top_layer}")
else:
    print(f"PASS no shape on {', '.join(above)}")

sys.exit(1 if failed else 0)

#!/usr/bin/env python3
"""Congestion map of a global route from its guides, per routing layer and at the worst layer of each gcell.

Each guide that runs along its layer's direction takes one track on every gcell edge it crosses. A gcell's capacity on
a layer is its tracks across the gcell less the global route's adjustment on that layer, with no allowance for power
straps or blockages, which the router's own table counts. The picture has one panel per layer (M2 to M7)
and one of the worst layer, with the SRAMs outlined; the text gives, per layer, the share of gcells above 70, 85 and
100% and the worst gcell. """
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--settings", required=True, help="file with the line 'layer_adjustments LAYER VALUE ...'")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
adjustments = {}
for line in open(args.settings):
    words = line.split()
    if words and words[0] == "layer_adjustments":
        adjustments = {words[i]: float(words[i + 1]) for i in range(1, len(words) - 1, 2)}
if not adjustments:
    raise SystemExit(f"no layer_adjustments in {args.settings}")

sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))
text = open(args.def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
macros = []
for master, x, y in re.findall(r"\n\s*- \S+ (fakeregfile_\w+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text):
    width, height = sizes[master]
    macros.append((int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)))

# DEMAND
# A guide that spans gcells along its layer's direction crosses the edges between them, one track each; a guide of
# one gcell (a pin's access or a via) crosses none. A gcell reads the fuller of its two edges on that layer.
HORIZONTAL = {"M2", "M4", "M6"}
guides = open(args.guide).read()
rects = re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$", guides, re.M)
step = min(min(int(x1) - int(x0), int(y1) - int(y0)) for x0, y0, x1, y1, _ in rects)
edges = {layer: collections.Counter() for layer in PITCH}
for x0, y0, x1, y1, layer in rects:
    if layer not in PITCH:
        continue
    gx0, gx1 = int(x0) // step, (int(x1) - 1) // step
    gy0, gy1 = int(y0) // step, (int(y1) - 1) // step
    if layer in HORIZONTAL:
        for gy in range(gy0, gy1 + 1):
            for gx in range(gx0, gx1):
                edges[layer][(gx, gy)] += 1
    else:
        for gx in range(gx0, gx1 + 1):
            for gy in range(gy0, gy1):
                edges[layer][(gx, gy)] += 1

columns, rows = (die[2] - die[0]) // step + 1, (die[3] - die[1]) // step + 1
usage = {}
for layer in PITCH:
    capacity = step / dbu / PITCH[layer] * (1 - adjustments.get(layer, 0.0))
    usage[layer] = {}
    for (gx, gy), count in edges[layer].items():
        following = (gx + 1, gy) if layer in HORIZONTAL else (gx, gy + 1)
        for place in ((gx, gy), following):
            usage[layer][place] = max(usage[layer].get(place, 0.0), count / capacity)
worst = collections.defaultdict(float)
for layer in PITCH:
    for place, value in usage[layer].items():
        worst[place] = max(worst[place], value)
print(f"gcell {step / dbu:.2f} um, {columns} x {rows}; share of gcells above 70 / 85 / 100%, worst gcell")
total = columns * rows
for layer in list(PITCH) + ["worst"]:
    values = usage[layer] if layer != "worst" else worst
    shares = [sum(v > bound for v in values.values()) / total * 100 for bound in (0.70, 0.85, 1.00)]
    place, value = max(values.items(), key=lambda item: item[1])
    print(f"{layer:6s} {shares[0]:6.2f}% {shares[1]:6.2f}% {shares[2]:6.2f}%   worst {value * 100:5.0f}% at "
          f"({place[0] * step / dbu:.1f}, {place[1] * step / dbu:.1f}) um")

# PICTURE
# Seven panels in two rows: M2 to M4 and the worst layer above, M5 to M7 below. Colours by usage: under 50, 70, 85,
# 100, 120% and above.
BUCKETS = [(0.50, 0x1b2a4a), (0.70, 0x2f6fb0), (0.85, 0x3fa060), (1.00, 0xe0c030), (1.20, 0xe07020), (9e9, 0xd02020)]
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
bucket_layers = [layout.layer(index + 1, 0) for index in range(len(BUCKETS))]
frame_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
label_layer = layout.layer(22, 0)
width, height = die[2] - die[0], die[3] - die[1]
gap = round(4 * dbu)
panels = [("M2", 0, 1), ("M3", 1, 1), ("M4", 2, 1), ("worst", 3, 1), ("M5", 0, 0), ("M6", 1, 0), ("M7", 2, 0)]
for layer, column, row in panels:
    dx, dy = column * (width + gap), row * (height + gap)
    values = usage[layer] if layer != "worst" else worst
    for (gx, gy), value in values.items():
        index = next(i for i, (bound, _) in enumerate(BUCKETS) if value <= bound)
        top.shapes(bucket_layers[index]).insert(db.Box(dx + gx * step, dy + gy * step, dx + (gx + 1) * step,
                                                       dy + (gy + 1) * step))
    top.shapes(frame_layer).insert(db.Box(dx, dy, dx + width, dy + height))
    for x0, y0, x1, y1 in macros:
        top.shapes(macro_layer).insert(db.Box(dx + x0, dy + y0, dx + x1, dy + y1))
    top.shapes(label_layer).insert(db.Text(layer, db.Trans(dx + round(2 * dbu), dy + height - round(6 * dbu))))
view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "5")
view.show_layout(layout, False)
for index, (_, colour) in enumerate(BUCKETS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, colour, dither in (("20/0", 0x808080, 1), ("21/0", 0xf0f0f0, 1), ("22/0", 0xffffff, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1600, round(1600 * (2 * height + gap) / (4 * width + 3 * gap)))
print(f"wrote {args.out}")

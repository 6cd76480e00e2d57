#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--start", help="a DEF whose cells are drawn dim, so that the cells added since stand out")
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# UNITS
# One colour for each unit of the floorplan, by the instance's top-level name.
units = [
    ("u_multiplier", 0xd94f70), ("u_adder", 0x3f8fd2), ("u_sequencer", 0x5aa55a), ("u_config", 0xe0a030),
    ("u_lsu", 0x8a5cc2), ("u_regfile", 0x2ab3a6), ("clock", 0xffffff), ("other", 0x9a9a9a),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("saone_vpu")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(units)}
macro_layer = layout.layer(20, 0)
new_layer = layout.layer(22, 0)
outline_layer = layout.layer(21, 0)

text = open(args.def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
top.shapes(outline_layer).insert(db.Box(*die))
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
start = None
if args.start:
    start_components = re.search(r"^COMPONENTS.*?^END COMPONENTS", open(args.start).read(), re.M | re.S)[0]
    start = set(re.findall(r"^\s*- (\S+) ", start_components, re.M))
for name, master, x, y, orient in re.findall(pattern, components, re.M):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units_per_um), int(y) + round(height * units_per_um))
    if master.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(box)
        continue
    if start is not None and name not in start:
        top.shapes(new_layer).insert(box.enlarged(150, 150))
        continue
    if master.startswith(("BUFx12", "BUFx16", "BUFx24", "ICG")) and "clk" in name.lower():
        unit = "clock"
    else:
        unit = next((unit for unit, _ in units if name.startswith(unit + "/")), "other")
    top.shapes(layers[unit]).insert(box)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for unit, colour in units:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{units.index((unit, colour)) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if start is None else 2
    view.insert_layer(view.end_layers(), properties)
for source, colour, dither in (("20/0", 0xf0f0f0, 5), ("21/0", 0xf0f0f0, 1), ("22/0", 0xfff200, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.width, round(args.width * (die[3] - die[1]) / (die[2] - die[0])))

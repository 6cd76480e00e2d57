import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--empty", action="append", default=[], help="macros that have no layout")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
# Placement blockages and regions are floorplan data, not mask layers.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# DEF WITH LEF ABSTRACTS
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# A cell that a GDS file defines is emptied first, so the GDS content replaces
# the LEF abstract when the file is read into the same layout.
defined = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    defined.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in defined or cell.name in args.empty:
        cell.clear()
for path in args.gds:
    layout.read(path)

# MISSING LAYOUTS
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
missing = sorted(name for name in used
                 if layout.cell(name).is_empty() and name not in args.empty
                 and name not in defined)
lef_only = sorted(name for name in used if name not in defined and name not in args.empty
                  and not layout.cell(name).is_empty() and not name.startswith("VIA"))
if missing:
    sys.exit("cells without layout: " + " ".join(missing))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"wrote {args.out}: top {top.name}, {len(used)} cells below it, "
      f"{len(args.empty)} empty macro(s); LEF-only cells: {' '.join(lef_only) or 'none'}")

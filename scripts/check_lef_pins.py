#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_lef_pins.py ABSTRACT.lef MACRO")
path, macro = sys.argv[1], sys.argv[2]
text = open(path).read()

# MACRO SIZE AND PINS
body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
if not body:
    sys.exit(f"FAIL macro {macro} not found in {path}")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body[1], re.M)
if not size:
    sys.exit(f"FAIL macro {macro} has no SIZE")
height = float(size[2])

pins = {}
for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body[1], re.M | re.S):
    shapes = []
    layer = None
    for line in pin.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(float(value) for value in words[1:5])))
    pins[name] = shapes

# TWINS
# A north pin lies on the top edge over its south twin: same layer, same x span.
failed = False
pairs = 0
for name, shapes in sorted(pins.items()):
    match = re.match(r"^cfg_s_(.*)$", name) or re.match(r"^scan_in(.*)$", name)
    if not match:
        continue
    twin = ("cfg_n_" if name.startswith("cfg_s_") else "scan_out") + match[1]
    if twin not in pins:
        print(f"FAIL {name} has no twin {twin}")
        failed = True
        continue
    north = pins[twin]
    if len(shapes) != 1 or len(north) != 1:
        print(f"FAIL {name} or {twin} has {len(shapes)} and {len(north)} pin shapes, not one each")
        failed = True
        continue
    pairs += 1
    south_layer, south_x0, south_y0, south_x1, _ = shapes[0]
    north_layer, north_x0, _, north_x1, north_y1 = north[0]
    if south_y0 != 0.0 or abs(north_y1 - height) > 1e-6:
        print(f"FAIL {name} is not on the south edge or {twin} not on the north edge")
        failed = True
    if south_layer != north_layer or south_x0 != north_x0 or south_x1 != north_x1:
        print(f"FAIL {name} ({south_layer}, x {south_x0} to {south_x1}) is not under "
              f"{twin} ({north_layer}, x {north_x0} to {north_x1})")
        failed = True

if pairs == 0:
    failed = True
print(f"{'FAIL' if failed else 'PASS'} {pairs} north and south pin pairs in the LEF abstract")
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
"""Compares the pins of two LEF abstracts of one macro: its size, and each pin's direction, use and shapes."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: compare_lef_pins.py BASE.lef NEW.lef MACRO")
base_path, new_path, macro = sys.argv[1:]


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

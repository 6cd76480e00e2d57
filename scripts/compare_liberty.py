#!/usr/bin/env python3
"""Compares two timing views of one block pin by pin: the arcs each pin has (related pin, type, sense) and the
largest change of any table value, and prints the pins whose arcs changed or moved by more than a bound."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("new")
parser.add_argument("--bound", type=float, default=0.05, help="change in ps or fF below which a pin is unchanged")
args = parser.parse_args()


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[name] = tuple(re.findall(r'index_\d\("([^"]*)"\)', body))
    pins = {}
    starts = [m for m in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    if not starts:
        sys.exit(f"FAIL no pin in {path}")
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        arcs = {}
        scalars = {}
        for line in body.splitlines():
            m = re.match(r"\s*(capacitance|max_transition|rise_capacitance|fall_capacitance) : ([-\d.]+);", line)
            if m:
                scalars[m[1]] = float(m[2])
        for timing in re.split(r"^\s*timing\(\)\s*\{", body, flags=re.M)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            sense = re.search(r"timing_sense : (\w+)", timing)
            key = (related[1] if related else "", kind[1] if kind else "combinational", sense[1] if sense else "")
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", timing, re.S):
                # A table is its template's indices and its values; tables on other indices are not compared by value.
                tables[table] = (templates.get(template),
                                 [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)])
            arcs[key] = tables
        pins[start[1]] = (scalars, arcs)
    return pins


base = read(args.base)
new = read(args.new)
changed = []
for name in sorted(set(base) | set(new)):
    if name not in base or name not in new:
        changed.append((name, "pin only in " + ("the new view" if name in new else "the base view")))
        continue
    (base_scalars, base_arcs), (new_scalars, new_arcs) = base[name], new[name]
    if set(base_arcs) != set(new_arcs):
        changed.append((name, f"arcs {sorted(set(new_arcs) ^ set(base_arcs))} differ"))
        continue
    largest = max([abs(new_scalars.get(k, 0) - v) for k, v in base_scalars.items()] or [0])
    for key, tables in base_arcs.items():
        other = new_arcs[key]
        if set(tables) != set(other) or any(tables[t][0] != other[t][0] or len(tables[t][1]) != len(other[t][1])
                                            for t in tables):
            changed.append((name, f"tables of arc {key} are on other indices"))
            break
        for table, (indices, values) in tables.items():
            largest = max([largest] + [abs(a - b) for a, b in zip(values, other[table][1])])
    else:
        if largest > args.bound:
            changed.append((name, f"values move by up to {largest:.2f}"))
for name, what in changed:
    print(f"CHANGED {name}: {what}")
print(f"{len(changed)} of {len(new)} pins changed beyond {args.bound} (arcs, tables or values), "
      f"{len(new) - len(changed)} unchanged")

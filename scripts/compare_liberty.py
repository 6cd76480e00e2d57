#!/usr/bin/env python3
"""Compares two timing views of one block pin by pin: the arcs each pin has (related pin, type, sense) and the
largest change of any table value, and prints the pins whose arcs changed or moved by more than a bound. A table of
the new view on other indices is compared at its own points, with the base table interpolated there."""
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
        variables = tuple(re.findall(r"variable_\d : (\w+);", body))
        indices = tuple(tuple(float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", index))
                        for index in re.findall(r'index_\d\("([^"]*)"\)', body))
        templates[name] = (variables, indices)
    templates.setdefault("scalar", ((), ()))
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
            # An arc written twice (early and late) keeps both, in the order written.
            while key in arcs:
                key = key + ("again",)
            tables = {}
            for table, template, body in re.findall(r"(\w+)\((\w+)\)\s*\{([^}]*)\}", timing, re.S):
                values = re.search(r"values\(([^;]*)\);", body)
                if not values:
                    continue
                if template not in templates:
                    sys.exit(f"FAIL {path}: table {table} of pin {start[1]} names no template ({template})")
                variables, indices = templates[template]
                own = re.findall(r'index_(\d)\("([^"]*)"\)', body)
                if own:
                    indices = list(indices)
                    for number, index in own:
                        while len(indices) < int(number):
                            indices.append(())
                        indices[int(number) - 1] = tuple(float(v) for v in
                                                         re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", index))
                    indices = tuple(indices)
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values[1])]
                size = 1
                for index in indices:
                    size *= len(index)
                if size != len(numbers):
                    sys.exit(f"FAIL {path}: table {table} of pin {start[1]} has {len(numbers)} values for "
                             f"indices of {size} points")
                tables[table] = (variables, indices, numbers)
            arcs[key] = tables
        pins[start[1]] = (scalars, arcs)
    return pins


def interpolate(indices, values, point):
    """NLDM lookup: linear in each index, extrapolated from the end segments."""
    if not indices:
        return values[0]
    index, rest = indices[0], indices[1:]
    stride = len(values) // len(index)
    rows = [interpolate(rest, values[i * stride:(i + 1) * stride], point[1:]) for i in range(len(index))]
    if len(index) == 1:
        return rows[0]
    low = max(0, min(len(index) - 2, sum(1 for x in index if x <= point[0]) - 1))
    x0, x1 = index[low], index[low + 1]
    return rows[low] + (rows[low + 1] - rows[low]) * (point[0] - x0) / (x1 - x0)


def grid(indices):
    points = [()]
    for index in indices:
        points = [point + (x,) for point in points for x in index]
    return points


def table_change(base_table, new_table):
    """Largest change of a table at the new table's points, or None where the two have other variables."""
    base_variables, base_indices, base_values = base_table
    new_variables, new_indices, new_values = new_table
    if base_variables != new_variables or len(base_indices) != len(new_indices):
        return None
    if base_indices == new_indices:
        return max([abs(a - b) for a, b in zip(base_values, new_values)] or [0])
    return max([abs(interpolate(base_indices, base_values, point) - value)
                for point, value in zip(grid(new_indices), new_values)] or [0])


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
        changes = [table_change(tables[t], other[t]) for t in tables if t in other]
        if set(tables) != set(other) or None in changes:
            changed.append((name, f"tables of arc {key} differ in kind or variables"))
            break
        largest = max([largest] + changes)
    else:
        if largest > args.bound:
            changed.append((name, f"values move by up to {largest:.2f}"))
for name, what in changed:
    print(f"CHANGED {name}: {what}")
print(f"{len(changed)} of {len(new)} pins changed beyond {args.bound} (arcs, tables or values), "
      f"{len(new) - len(changed)} unchanged")

#!/usr/bin/env python3
"""Sorts the setup endpoints of one timing run by unit and path class: for each, the endpoints and their worst slack,
the failing ones (slack under --below, 0 by default) with their total negative slack, and those within --near ps of
failing.

    endpoint_classes.py [--below PS] [--near PS] sta.tsv|endpoints.txt ...

It reads sign-off's timing facts (the 'slack max' rows of sta.tsv: slack in ns, endpoint, worst startpoint) or
the endpoint lists of scripts/endpoint_slacks.tcl ('setup ENDPOINT SLACK_PS STARTPOINT'). Classes:
  sram in     a path into an SRAM pin (address, enable, write data)
  sram out    a path from an SRAM's read data
  clock gate  the enable of a clock gate
  input       from a port
  output      to a port
  register    between registers of one unit
  unit to unit  between registers of two units
The unit is the first level of the hierarchy (u_multiplier, u_adder...), 'top' for cells at the top level; a path
between units is counted under the endpoint's unit.
"""
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--below", type=float, default=0.0, help="ps; an endpoint under this slack counts as failing")
parser.add_argument("--near", type=float, default=50.0, help="ps above --below, counted apart")
parser.add_argument("files", nargs="+")
options = parser.parse_args()


def unit(name):
    """The unit of a pin (instance/pin) or port: the first level of the instance's hierarchy."""
    if "/" not in name:
        return "port"
    parts = name.split("/")
    return parts[0] if len(parts) >= 3 else "top"


def classify(end, start):
    if ".u_macro/" in end:
        return unit(end), "sram in"
    if ".u_macro/" in start:
        return unit(end) if "/" in end else unit(start), "sram out"
    if end.endswith("/ENA") and "clock_gate" in end:
        return unit(end), "clock gate"
    if "/" not in start:
        return unit(end), "input"
    if "/" not in end:
        return unit(start), "output"
    return unit(end), "register" if unit(start) == unit(end) else "unit to unit"


endpoints = {}
for path in options.files:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    read = 0
    for line in lines:
        fields = line.split("\t") if "\t" in line else line.split()
        if fields[:2] == ["slack", "max"] and len(fields) >= 7:
            slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
        elif fields and fields[0] == "setup" and len(fields) >= 4:
            end, slack, start = fields[1], float(fields[2]), fields[3]
        else:
            continue
        read += 1
        if end not in endpoints or slack < endpoints[end][0]:
            endpoints[end] = (slack, start)
    if not read:
        sys.exit(f"FAIL no setup slack in {path}")

rows = collections.defaultdict(lambda: {"count": 0, "worst": None, "failing": 0, "tns": 0.0, "near": 0})
for end, (slack, start) in endpoints.items():
    row = rows[classify(end, start)]
    row["count"] += 1
    row["worst"] = slack if row["worst"] is None else min(row["worst"], slack)
    if slack < options.below:
        row["failing"] += 1
        row["tns"] += min(slack, 0.0)
    elif slack < options.below + options.near:
        row["near"] += 1

print(f"{len(endpoints)} setup endpoints; failing: slack under {options.below:g} ps; near: the next {options.near:g} ps")
print(f"{'unit':<14} {'class':<13} {'endpoints':>9} {'worst (ps)':>10} {'failing':>7} {'TNS (ps)':>10} {'near':>6}")
total = {"count": 0, "worst": None, "failing": 0, "tns": 0.0, "near": 0}
for (name, kind), row in sorted(rows.items(), key=lambda item: (item[1]["worst"], item[0])):
    print(f"{name:<14} {kind:<13} {row['count']:>9} {row['worst']:>10.1f} {row['failing']:>7} {row['tns']:>10.1f} "
          f"{row['near']:>6}")
    for key in ("count", "failing", "tns", "near"):
        total[key] += row[key]
    total["worst"] = row["worst"] if total["worst"] is None else min(total["worst"], row["worst"])
print(f"{'all':<14} {'':<13} {total['count']:>9} {total['worst']:>10.1f} {total['failing']:>7} {total['tns']:>10.1f} "
      f"{total['near']:>6}")

#!/usr/bin/env python3
"""Figures of a stage's power report in the keys of sign-off's report.json, with the SRAMs' stated power of the
locked limits added, so that scripts/power_breakdown.py reads a stage as it reads a sign-off run.

    stage_power_figures.py report_power.txt LIMITS.toml instances.tsv > report.json
"""
import csv
import json
import re
import sys
import tomllib

if len(sys.argv) != 4:
    sys.exit(__doc__)
report, limits, instances = sys.argv[1:]
groups = {}
try:
    text = open(report).read()
    stated_by_macro = tomllib.load(open(limits, "rb"))["power"]["macro_mw"]
    rows = list(csv.DictReader(open(instances), delimiter="\t"))
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL {error}")
for line in text.splitlines():
    match = re.match(r"\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if match:
        groups[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in groups]
if missing:
    sys.exit(f"FAIL {report}: no {', '.join(missing)} row")
stated = sum(stated_by_macro.get(row["cell"], 0.0) for row in rows)
internal, switching, leakage, total = groups["Total"]
figures = {
    "power_mw": total + stated,
    "internal_power_mw": internal,
    "switching_power_mw": switching,
    "leakage_power_mw": leakage,
    "clock_power_mw": groups["Clock"][3],
    "sequential_power_mw": groups["Sequential"][3],
    "combinational_power_mw": groups["Combinational"][3],
    "macro_power_mw": groups["Macro"][3] + stated,
}
json.dump({"figures": figures}, sys.stdout, indent=2)
print()

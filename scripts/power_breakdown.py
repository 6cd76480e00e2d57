#!/usr/bin/env python3
"""Workload power by class and by unit, from the per-instance table of sign-off's power check
(build/signoff/NAME/power/instances.tsv) and the run's report.json. The stated macro power is the run's power_mw less
the sum of the instances.

    power_breakdown.py NAME=build/signoff/NAME ...
"""
import csv
import json
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew", "fanout")


def fail(message):
    sys.exit(f"FAIL {message}")


def classify(instance, cell):
    leaf = instance.rsplit("/", 1)[-1]
    unit = instance.split("/", 1)[0] if instance.startswith("u_") and "/" in instance else "top"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None, None
    if cell.startswith("fakeregfile"):
        return "SRAM", instance
    if cell.startswith("ICG"):
        return "clock gates", unit
    if leaf.startswith("clkbuf") or leaf.startswith("clkload") or leaf.endswith("_root"):
        return "clock buffers", "sram" if "sram" in leaf else "tree"
    if leaf.startswith("hold"):
        return "hold buffers", unit
    if leaf.startswith(REPAIR_PREFIXES):
        return "repair buffers", unit
    if leaf.startswith(("input", "output")):
        return "port buffers", "top"
    if leaf.startswith("spare") or instance.startswith("spare"):
        return "spares", "top"
    if cell.startswith("TIE"):
        return "ties", unit
    if re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
        return "flops", unit
    return "logic", unit


if len(sys.argv) < 2:
    sys.exit(__doc__)
for argument in sys.argv[1:]:
    name, _, folder = argument.partition("=")
    try:
        figures = json.load(open(f"{folder}/report.json"))["figures"]
        rows = list(csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(f"{folder}: {error}")
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        fail(f"{folder}/report.json: no {', '.join(missing)}")
    if not rows:
        fail(f"{folder}/power/instances.tsv: no rows")
    missing = [column for column in COLUMNS if column not in rows[0]]
    if missing:
        fail(f"{folder}/power/instances.tsv: no column {', '.join(missing)}")

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        try:
            values = [float(row[column]) * 1e3 for column in COLUMNS[2:]]
        except ValueError:
            fail(f"{folder}/power/instances.tsv: unreadable row {row}")
        group, detail = classify(row["instance"], row["cell"])
        if group is None:
            continue
        entry = sums[(group, detail)]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value

    print(f"{name}: power {figures['power_mw']:.3f} mW (internal {figures['internal_power_mw']:.3f}, "
          f"switching {figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}; "
          f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f})")
    print(f"{'class':<16} {'unit or instance':<46} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} "
          f"{'total':>8}")
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (group, detail), entry in sorted(sums.items()):
        print(f"{group:<16} {detail:<46} {entry[0]:>6} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>8.3f} "
              f"{entry[4]:>8.3f}")
        total = classes[group]
        for index, value in enumerate(entry):
            total[index] += value
    print()
    print(f"{'class':<16} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    for group, entry in sorted(classes.items(), key=lambda item: -item[1][4]):
        print(f"{group:<16} {entry[0]:>6} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>8.3f} {entry[4]:>8.3f}")
    instances = sum(entry[4] for entry in classes.values())
    stated = figures["power_mw"] - instances
    sram = classes.get("SRAM", [0, 0.0, 0.0, 0.0, 0.0])
    print(f"{'SRAM stated':<16} {sram[0]:>6} {'':>9} {'':>9} {'':>8} {stated:>8.3f}")
    print()
    print(f"design controls {figures['power_mw'] - stated - sram[3]:.3f} mW: all but the SRAMs' stated power "
          f"({stated:.3f} mW) and their leakage ({sram[3]:.3f} mW)")

#!/usr/bin/env python3
"""Leakage and total power by threshold flavor (SLVT, LVT, RVT), with the macros and the rest apart, from the
per-instance table of sign-off's power check (build/signoff/NAME/power/instances.tsv), and the SLVT share of the
logic cells (fillers and taps aside).

    power_by_flavor.py NAME=instances.tsv ...
"""
import csv
import sys

FLAVORS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
if len(sys.argv) < 2:
    sys.exit(__doc__)
print(f"{'product':<16} {'flavor':<7} {'cells':>7} {'share':>7} {'leakage (mW)':>12} {'total (mW)':>10}")
for argument in sys.argv[1:]:
    name, _, path = argument.partition("=")
    sums = {}
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not rows or "leakage_w" not in rows[0]:
        sys.exit(f"FAIL {path}: no per-instance leakage")
    for row in rows:
        cell = row["cell"]
        if cell.startswith(("FILLER", "TAPCELL")):
            continue
        flavor = next((label for label, suffix in FLAVORS if cell.endswith(suffix)), "macro" if "fakeregfile" in cell else "other")
        entry = sums.setdefault(flavor, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += float(row["leakage_w"])
        entry[2] += float(row["total_w"])
    logic = sum(sums.get(label, [0])[0] for label, _ in FLAVORS)
    for flavor in ("SLVT", "LVT", "RVT", "macro", "other"):
        if flavor not in sums:
            continue
        count, leakage, total = sums[flavor]
        share = f"{100.0 * count / logic:.2f}%" if flavor in ("SLVT", "LVT", "RVT") else ""
        print(f"{name:<16} {flavor:<7} {count:>7} {share:>7} {leakage * 1e3:>12.3f} {total * 1e3:>10.3f}")
    print(f"{name:<16} {'all':<7} {sum(v[0] for v in sums.values()):>7} {'':>7} "
          f"{sum(v[1] for v in sums.values()) * 1e3:>12.3f} {sum(v[2] for v in sums.values()) * 1e3:>10.3f}")

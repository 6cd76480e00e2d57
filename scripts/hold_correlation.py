#!/usr/bin/env python3
"""Hold slack of the same endpoints in two or more timing runs, and how far each later run moves from the first."""
import argparse
import statistics


def read(path):
    slacks = {}
    for line in open(path):
        pin, slack = line.split()
        slacks[pin] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--below", type=float, default=30.0, help="endpoints under this slack in the first run, ps")
    parser.add_argument("--only", help="a file of the endpoints to compare, one a line")
    parser.add_argument("runs", nargs="+", help="NAME=endpoint file, the reference first")
    args = parser.parse_args()
    runs = [(label, read(path)) for label, path in (run.split("=", 1) for run in args.runs)]
    base_label, base = runs[0]
    if args.only:
        listed = {line.strip() for line in open(args.only) if line.strip()}
        base = {pin: slack for pin, slack in base.items() if pin in listed}
        print(f"{len(base)} of the {len(listed)} listed endpoints in {base_label}")
    chosen = [pin for pin, slack in base.items() if slack < args.below]
    print(f"{len(chosen)} endpoints under {args.below:.1f} ps in {base_label}, worst {min(base.values()):.2f} ps")
    for label, slacks in runs[1:]:
        common = [pin for pin in chosen if pin in slacks]
        if len(common) < len(chosen):
            print(f"{label}: {len(chosen) - len(common)} endpoints above the report bound, taken as moved up")
        shifts = sorted(slacks[pin] - base[pin] for pin in common)
        worst_pin = min(common, key=lambda pin: slacks[pin] - base[pin])
        low = shifts[int(0.001 * len(shifts))]
        print(f"{label} - {base_label}: worst {shifts[0]:+.2f} ps ({worst_pin}, {base[worst_pin]:.2f} to "
              f"{slacks[worst_pin]:.2f}), 0.1% {low:+.2f}, median {statistics.median(shifts):+.2f}, "
              f"best {shifts[-1]:+.2f}; worst slack {min(slacks.values()):.2f} ps")


if __name__ == "__main__":
    main()

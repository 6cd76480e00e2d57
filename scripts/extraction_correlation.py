#!/usr/bin/env python3
"""Slack by endpoint under two sources of parasitics, the nets behind the largest differences, and their parasitics."""
import argparse
import math
import re
import statistics
import sys

SIDES = ("setup", "hold")
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
OTHER_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([a-z].*?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(text):
    sys.exit(f"extraction_correlation: {text}")


def read_slacks(paths):
    slacks = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in SIDES:
                fail(f"{path}:{number}: expected side, endpoint, slack and startpoint: {line!r}")
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {line!r}")
            if not math.isfinite(slack):
                fail(f"{path}:{number}: slack is not finite: {line!r}")
            slacks[fields[0], fields[1]] = slack
        if not lines:
            fail(f"{path} is empty")
    for side in SIDES:
        if not any(key[0] == side for key in slacks):
            fail(f"no {side} slack in {' '.join(paths)}")
    return slacks


# The change of slack that each line of a path report brings, by the net that the line drives. A cell's delay goes
# with the load on its output, so a pin line counts for the net below it, and the endpoint's own line (the last
# wire) for the net above it. Lines without a pin (uncertainty, pessimism removal, library checks, port delays)
# count under their own description.
def path_effects(lines, side, where):
    effects = {}
    required = False
    last_net = None
    pending = None
    slack = None
    capture = None
    for line in lines:
        net = NET_LINE.match(line)
        if net:
            if pending is not None:
                effects[net.group(1)] = effects.get(net.group(1), 0.0) + pending
                pending = None
            last_net = net.group(1)
            continue
        if pending is not None and last_net is not None:
            effects[last_net] = effects.get(last_net, 0.0) + pending
        pending = None
        if "data arrival time" in line and not required:
            required = True
            last_net = None
            continue
        if "data required time" in line:
            continue
        found = SLACK_LINE.match(line)
        if found:
            slack = float(found.group(1))
            continue
        sign = (1.0 if required else -1.0) * (1.0 if side == "setup" else -1.0)
        pin = PIN_LINE.match(line)
        if pin:
            pending = sign * float(pin.group(1))
            if required:
                capture = pin.group(3)
            continue
        other = OTHER_LINE.match(line)
        if other:
            label = other.group(3)
            effects[label] = effects.get(label, 0.0) + sign * float(other.group(1))
    if pending is not None and last_net is not None:
        effects[last_net] = effects.get(last_net, 0.0) + pending
    if slack is None:
        fail(f"{where}: no slack in the path report")
    return effects, slack, capture


def read_paths(path):
    paths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        fields = line.split()
        if fields[0] != "path" or len(fields) not in (3, 4) or fields[1] not in SIDES:
            fail(f"{path}:{index + 1}: expected a path header: {line!r}")
        key = (fields[1], fields[2])
        if len(fields) == 4:
            paths[key] = None
            index += 1
            continue
        end = index + 1
        while end < len(lines) and lines[end] != f"end {fields[1]} {fields[2]}":
            end += 1
        if end == len(lines):
            fail(f"{path}:{index + 1}: path of {fields[2]} has no end line")
        paths[key] = path_effects(lines[index + 1:end], fields[1], f"{path}:{index + 1}")
        index = end + 1
    return paths


# Total capacitance (fF), the part of it in couplings and resistance (ohm) of the named nets.
def read_spef_nets(path, wanted):
    names = {}
    nets = {}
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline()
        if not header.startswith("*SPEF"):
            fail(f"{path} is not a SPEF file")
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: bad net header {line.strip()!r}")
                name = names.get(fields[1], fields[1])
                current = None
                if name in wanted:
                    current = nets[name] = {"total": float(fields[2]) * 1000.0, "coupling": 0.0, "resistance": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*CONN"):
                section = None
            elif current is None and not nets and line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.partition(" ")
                names[key] = name.strip()
            elif current is not None and section is not None:
                fields = line.split()
                if section == "cap" and len(fields) == 4:
                    current["coupling"] += float(fields[3]) * 1000.0
                elif section == "res" and len(fields) == 4:
                    current["resistance"] += float(fields[3])
    if not names:
        fail(f"{path} has no name map")
    return nets


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="title of the comparison")
    parser.add_argument("--candidate", nargs="+", required=True, help="slack files of the source compared")
    parser.add_argument("--reference", nargs="+", required=True, help="slack files of sign-off's parasitics")
    parser.add_argument("--top", type=int, default=10, help="endpoints listed per side")
    parser.add_argument("--pick", help="writes the listed endpoints here, for the path sessions")
    parser.add_argument("--candidate-paths", nargs="+", default=[])
    parser.add_argument("--reference-paths", nargs="+", default=[])
    parser.add_argument("--candidate-spef", help="parasitics of the listed nets, source compared")
    parser.add_argument("--reference-spef", help="parasitics of the listed nets, sign-off")
    args = parser.parse_args()

    candidate = read_slacks(args.candidate)
    reference = read_slacks(args.reference)
    candidate_paths = {}
    for path in args.candidate_paths:
        candidate_paths.update(read_paths(path))
    reference_paths = {}
    for path in args.reference_paths:
        reference_paths.update(read_paths(path))

    print(f"{args.name} (slack difference = source - sign-off's parasitics, ps)")
    picked = []
    rows = []
    for side in SIDES:
        ours = {key for key in candidate if key[0] == side}
        theirs = {key for key in reference if key[0] == side}
        common = sorted(ours & theirs)
        if not common:
            fail(f"no {side} endpoint is on both sides")
        print(f"{side} ({'SS' if side == 'setup' else 'FF'}): {len(common)} endpoints on both sides, "
              f"{len(ours - theirs)} only with the source, {len(theirs - ours)} only with sign-off's")
        for group, members in (("all", common), ("ports", [key for key in common if "/" not in key[1]]),
                               ("cell pins", [key for key in common if "/" in key[1]])):
            if not members:
                continue
            differences = [candidate[key] - reference[key] for key in members]
            magnitudes = [abs(value) for value in differences]
            worst = max(members, key=lambda key: abs(candidate[key] - reference[key]))
            print(f"  {group:<9} {len(members):6d}: largest {candidate[worst] - reference[worst]:+7.2f} "
                  f"({min(differences):+.2f} to {max(differences):+.2f}), 99th percentile {percentile(magnitudes, 0.99):5.2f}, "
                  f"mean {statistics.mean(differences):+6.2f} signed, {statistics.mean(magnitudes):5.2f} absolute")
        top = sorted(common, key=lambda key: -abs(candidate[key] - reference[key]))[:args.top]
        picked.extend(top)
        for key in top:
            rows.append((key, candidate[key], reference[key]))

    if args.pick:
        with open(args.pick, "w") as out:
            for side, endpoint in picked:
                out.write(f"{side} {endpoint}\n")
        return

    nets_wanted = set()
    table = []
    for key, ours, theirs in rows:
        net, change = "-", None
        if key in candidate_paths and key in reference_paths:
            if candidate_paths[key] is None or reference_paths[key] is None:
                fail(f"no path to {key[1]} in one of the sessions")
            ours_effects, ours_slack, ours_capture = candidate_paths[key]
            theirs_effects, theirs_slack, theirs_capture = reference_paths[key]
            if abs(ours_slack - ours) > 0.01 or abs(theirs_slack - theirs) > 0.01:
                fail(f"path report of {key[1]} does not give the listed slack")
            if ours_capture != theirs_capture:
                net = f"other reference: {ours_capture} against {theirs_capture}"
            else:
                labels = set(ours_effects) | set(theirs_effects)
                net = max(labels, key=lambda label: abs(ours_effects.get(label, 0.0) - theirs_effects.get(label, 0.0)))
                change = ours_effects.get(net, 0.0) - theirs_effects.get(net, 0.0)
                nets_wanted.add(net)
        elif args.candidate_paths or args.reference_paths:
            fail(f"no path report of {key[1]}")
        table.append((key, ours, theirs, net, change))

    parasitics = {}
    if args.candidate_spef and args.reference_spef:
        parasitics = {"source": read_spef_nets(args.candidate_spef, nets_wanted),
                      "sign-off": read_spef_nets(args.reference_spef, nets_wanted)}

    print(f"{'side':<6} {'endpoint':<58} {'source':>9} {'sign-off':>9} {'diff':>7}  net contributing most (its share)")
    for (side, endpoint), ours, theirs, net, change in table:
        share = "" if change is None else f" ({change:+.2f})"
        print(f"{side:<6} {endpoint:<58} {ours:9.2f} {theirs:9.2f} {ours - theirs:+7.2f}  {net}{share}")
    if parasitics:
        print("nets above: total capacitance fF (coupling part), resistance ohm; source / sign-off")
        for net in sorted(nets_wanted):
            if net not in parasitics["source"] or net not in parasitics["sign-off"]:
                continue
            mine, signoff = parasitics["source"][net], parasitics["sign-off"][net]
            print(f"  {net:<44} C {mine['total']:6.3f} ({mine['coupling']:5.3f}) / {signoff['total']:6.3f} "
                  f"({signoff['coupling']:5.3f})  R {mine['resistance']:7.1f} / {signoff['resistance']:7.1f}")


if __name__ == "__main__":
    main()

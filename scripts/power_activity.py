#!/usr/bin/env python3
"""Clock activity of the workload from a VCD of the RTL simulation: each clock gate's enabled share of clk's edges,
each SRAM clock pin's edges against its reads and writes, and for each register group of 8 bits or more (from the
synthesis register record) the share of its clock's edges that load a new value.

    power_activity.py WORKLOAD.vcd synth_registers.tsv RTL_FILE... [--top saone_vpu_tb.dut] [--min-bits 8]

A register without a clock gate takes the clock of its always_ff block in the RTL (clk or cfg_clk).
"""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("registers")
parser.add_argument("rtl", nargs="+")
parser.add_argument("--top", default="saone_vpu_tb.dut")
parser.add_argument("--min-bits", type=int, default=8)
arguments = parser.parse_args()

# REGISTER RECORD
# Each kept register bit names its source (unit/path[index]) and the clock gate in front of it.
groups = defaultdict(lambda: {"bits": 0, "gate": None})
try:
    record = open(arguments.registers)
except OSError as error:
    fail(f"cannot read {arguments.registers}: {error}")
for line in record:
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 6:
        fail(f"{arguments.registers}: a row without the six columns: {line.strip()}")
    source, fate, detail = fields[0], fields[1], fields[5]
    if fate != "kept":
        continue
    path, _, name = source.rpartition("/")
    name = re.sub(r"(\[\d+\])+$", "", name)
    key = (path, name)
    groups[key]["bits"] += 1
    gate = re.match(r"behind the clock gate (\S+)", detail)
    groups[key]["gate"] = gate.group(1) if gate else None
if not groups:
    fail(f"{arguments.registers}: no kept registers")

# RTL CLOCKS
# Instance names give each unit's module, and each always_ff block gives the clock of the registers it assigns.
module_of = {}
block_clock = defaultdict(dict)
for path in arguments.rtl:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        continue
    module = module.group(1)
    for kind, instance in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M):
        module_of[instance] = kind
    clock = None
    for line in text.splitlines():
        head = re.search(r"always_ff\s*@\(posedge\s+(\w+)", line)
        if head:
            clock = head.group(1)
        elif re.match(r"\s*(assign|always_comb|endmodule|end\s*:|\w+\s+u_\w+)", line):
            clock = None
        target = re.match(r"\s*(\w+)\s*(\[[^=]*\])?\s*(\.\w+\s*)?<=", line)
        if clock and target:
            block_clock[module].setdefault(target.group(1), clock)


def rtl_clock(path, name):
    unit = path.split("/")[0] if path else ""
    module = module_of.get(unit, "saone_vpu") if unit else "saone_vpu"
    clock = block_clock.get(module, {}).get(name)
    if clock not in ("clk", "cfg_clk"):
        fail(f"register group {path}/{name} has no clock gate and no clk or cfg_clk block in module {module}")
    return clock


# VCD HEADER
scopes = []
variables = {}
try:
    vcd = open(arguments.vcd)
except OSError as error:
    fail(f"cannot read {arguments.vcd}: {error}")
for line in vcd:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        width, code, name = int(words[2]), words[3], words[4]
        variables.setdefault(".".join(scopes + [name]), (code, width))
    elif words[0] == "$enddefinitions":
        break
else:
    fail(f"{arguments.vcd}: no end of definitions")


def signal(path):
    if path not in variables:
        fail(f"{arguments.vcd}: no signal {path}")
    return variables[path][0]


top = arguments.top
clk = signal(f"{top}.clk")
gate_paths = sorted({path[: -len(".u_icg.GCLK")] for path in variables if path.endswith(".u_icg.GCLK")})
if not gate_paths:
    fail(f"{arguments.vcd}: no clock gate outputs")
gates = {path: signal(f"{path}.u_icg.GCLK") for path in gate_paths}
macro_paths = sorted({path[: -len(".rclk")] for path in variables if path.endswith(".u_macro.rclk")})
if not macro_paths:
    fail(f"{arguments.vcd}: no SRAM macros")
macros = {path: {pin: signal(f"{path}.{pin}") for pin in ("rclk", "wclk", "ren_in", "wen_in")} for path in macro_paths}

# Register groups of the minimum width with their VCD signal and clock.
watched = {}
for (path, name), group in groups.items():
    if group["bits"] < arguments.min_bits:
        continue
    # An unpacked array is dumped word by word.
    vcd_path = f"{top}.{path.replace('/', '.')}.{name}"
    pattern = re.compile(re.escape(vcd_path) + r"(\[\d+\])*$")
    codes = sorted({code for other, (code, _) in variables.items() if pattern.match(other)})
    if not codes:
        fail(f"{arguments.vcd}: no signal {vcd_path} for register group {path}/{name}")
    gate = group["gate"]
    if gate is None:
        gate = rtl_clock(path, name)
        clock = signal(f"{top}.{gate}")
    else:
        clock = gates.get(f"{top}.{gate.replace('/', '.').removesuffix('.u_icg')}")
    if clock is None:
        fail(f"{arguments.vcd}: no output of clock gate {gate}")
    watched[(path, name)] = {"codes": codes, "clock": clock, "gate": gate, "bits": group["bits"],
                             "edges": 0, "loads": 0}

# VALUE CHANGES
# Changes at one time are gathered first, so that edges are judged against the values before that time.
codes = {clk, signal(f"{top}.cfg_clk"), *gates.values(), *(code for pins in macros.values() for code in pins.values()),
         *(code for entry in watched.values() for code in entry["codes"])}
values = {code: "x" for code in codes}
edges = defaultdict(int)
macro_counts = {path: defaultdict(int) for path in macros}
end_time = 0


def settle(changes):
    rising = {code for code, value in changes.items() if value == "1" and values[code] != "1"}
    for code in rising:
        edges[code] += 1
    for path, pins in macros.items():
        counts = macro_counts[path]
        if pins["rclk"] in rising:
            counts["rclk"] += 1
            counts["reads"] += values[pins["ren_in"]] == "1"
        if pins["wclk"] in rising:
            counts["wclk"] += 1
            counts["writes"] += values[pins["wen_in"]] == "1"
    for entry in watched.values():
        if entry["clock"] in rising:
            entry["edges"] += 1
            if any(code in changes and changes[code] != values[code] for code in entry["codes"]):
                entry["loads"] += 1
    values.update(changes)


changes = {}
for line in vcd:
    if not line or line[0] in "$ \n":
        continue
    if line[0] == "#":
        if changes:
            settle(changes)
            changes = {}
        end_time = int(line[1:])
        continue
    if line[0] in "bB":
        value, code = line[1:].split()
        if code in values:
            changes[code] = value.lstrip("0") or "0"
    elif line[0] in "01xXzZ":
        code = line[1:].strip()
        if code in values:
            changes[code] = line[0].lower()
if changes:
    settle(changes)
clk_edges = edges[clk]
if clk_edges == 0:
    fail(f"{arguments.vcd}: clk never rises")

# TABLES
print(f"workload: {end_time / 1000:.1f} ns, {clk_edges} clk edges")
print()
print("CLOCK GATES")
print(f"{'gate':<48} {'edges':>7} {'enabled':>8}")
for path, code in gates.items():
    print(f"{path.removeprefix(top + '.'):<48} {edges[code]:>7} {100.0 * edges[code] / clk_edges:>7.1f}%")
print()
print("SRAM CLOCK PINS")
print(f"{'macro':<40} {'rclk':>6} {'reads':>6} {'wclk':>6} {'writes':>6} {'idle edges':>10}")
for path, counts in macro_counts.items():
    idle = counts["rclk"] - counts["reads"] + counts["wclk"] - counts["writes"]
    share = 100.0 * idle / max(1, counts["rclk"] + counts["wclk"])
    print(f"{path.removeprefix(top + '.'):<40} {counts['rclk']:>6} {counts['reads']:>6} {counts['wclk']:>6} "
          f"{counts['writes']:>6} {share:>9.1f}%")
print()
print(f"REGISTER GROUPS OF {arguments.min_bits} BITS OR MORE")
print(f"{'group':<52} {'bits':>5} {'clock':<44} {'edges':>6} {'loads':>6} {'of edges':>8} {'of clk':>7}")
for (path, name), entry in sorted(watched.items(), key=lambda item: (item[0][0], -item[1]["bits"] * (item[1]["edges"] - item[1]["loads"]))):
    load_share = 100.0 * entry["loads"] / max(1, entry["edges"])
    print(f"{path + '/' + name:<52} {entry['bits']:>5} {entry['gate']:<44} {entry['edges']:>6} {entry['loads']:>6} "
          f"{load_share:>7.1f}% {100.0 * entry['loads'] / clk_edges:>6.1f}%")
total_bits = sum(entry["bits"] for entry in watched.values())
idle_bit_edges = sum(entry["bits"] * (entry["edges"] - entry["loads"]) for entry in watched.values())
print()
print(f"groups: {len(watched)}, {total_bits} bits; clock edges without a load: {idle_bit_edges / max(1, total_bits):.0f} "
      f"a bit on average, {100.0 * idle_bit_edges / max(1, total_bits * clk_edges):.1f}% of clk's bit edges")

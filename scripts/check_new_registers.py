#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from itertools import zip_longest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
import scan_trace  # noqa: E402

PORT_CLOCKS = ("clk", "cfg_clk")
LONGEST_TREE = 64                               # cells between a register and its clock root
SAME_DISTANCE = 1e-6                            # um


# NAMES
# Verilog escapes a name with a backslash and DEF escapes its brackets. Both are compared without the escapes.
def plain(name):
    return name[1:] if name.startswith("\\") else name


def plain_cells(cells):
    return {plain(name): (cell_type, {pin: plain(net) for pin, net in pins.items()})
            for name, (cell_type, pins) in cells.items()}


def read_plain_netlist(path):
    return plain_cells(scan_trace.read_netlist(path))


def new_registers(patch_path):
    text = Path(patch_path).read_text()
    return re.findall(r"^cell (\S+) SDF\S+ ", text, re.M)


# PLACEMENT
# Cell centres in um, from the DEF's placement and the LEF's cell sizes.
def read_centres(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    centres = {}
    for name, master, x, y, orient in re.findall(pattern, components, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[re.sub(r"\\(.)", r"\1", name)] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return centres


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# PRODUCT NETLIST
# The synthesized netlist keeps the units as modules. A register's clock is followed up through buffers and module
# ports to the clock gate that drives it, or to a port of the top module.
def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        inputs = {plain(port) for port in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", body, re.M)}
        cells = plain_cells(scan_trace.read_cells(body))
        driver, _ = scan_trace.connections(cells)
        modules[name] = (inputs, cells, driver)
    instantiated = {cell_type for _, cells, _ in modules.values() for cell_type, _ in cells.values()}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        print(f"FAIL {path}: {len(tops)} top modules")
        sys.exit(1)
    return modules, tops[0]


def rtl_clock(modules, top, register):
    module = top
    path = []
    parts = register.split("/")
    while len(parts) > 1 and parts[0] in modules[module][1] and modules[module][1][parts[0]][0] in modules:
        path.append((module, parts[0]))
        module = modules[module][1][parts[0]][0]
        parts = parts[1:]
    local = "/".join(parts)
    if local not in modules[module][1]:
        return None
    net = modules[module][1][local][1].get("CLK", "")
    for _ in range(LONGEST_TREE):
        inputs, cells, driver = modules[module]
        if net in driver:
            cell_type, pins = cells[driver[net]]
            if scan_trace.CLOCK_GATE.match(cell_type):
                return "/".join([instance for _, instance in path] + [driver[net]]) + "/GCLK"
            if scan_trace.inversion(cell_type) is None:
                return None
            net = pins["A"]
        elif net in inputs and path:
            module, instance = path.pop()
            net = modules[module][1][instance][1].get(net, "")
        elif net in inputs:
            return net
        else:
            return None
    return None


# LAYOUT CLOCK TREE
def clock_root(cells, driver, net):
    for _ in range(LONGEST_TREE):
        if net not in driver:
            return net
        cell_type, pins = cells[driver[net]]
        if scan_trace.CLOCK_GATE.match(cell_type):
            return driver[net] + "/GCLK"
        if scan_trace.inversion(cell_type) is None:
            return f"{driver[net]} ({cell_type})"
        net = pins["A"]
    return None


def root_net(cells, root):
    if root in PORT_CLOCKS:
        return root
    gate = root.removesuffix("/GCLK")
    if gate in cells and scan_trace.CLOCK_GATE.match(cells[gate][0]):
        return cells[gate][1].get("GCLK")
    return None


# A leaf is a net under the root, reached through the tree's buffers only, that clocks a released register, or
# that clocks new registers alone from a copy of such a leaf's driver on the same input net.
def tree_leaves(cells, driver, loads, root, new):
    leaves = []
    new_only = []
    nets = [root]
    seen = {root}
    while nets:
        net = nets.pop(0)
        clocks_register = False
        clocks_new = False
        for name, pin in loads[net]:
            cell_type, pins = cells[name]
            if pin == "CLK" and scan_trace.SCAN_FLOP.match(cell_type):
                if name in new:
                    clocks_new = True
                else:
                    clocks_register = True
            elif pin == "A" and scan_trace.inversion(cell_type) == 0 and pins.get("Y") not in seen:
                seen.add(pins["Y"])
                nets.append(pins["Y"])
        if clocks_register:
            leaves.append(net)
        elif clocks_new:
            new_only.append(net)
    leaf_drivers = {(cells[driver[net]][0], cells[driver[net]][1].get("A")) for net in leaves if net in driver}
    for net in new_only:
        if net in driver and (cells[driver[net]][0], cells[driver[net]][1].get("A")) in leaf_drivers:
            leaves.append(net)
    return leaves


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def check_layout(arguments):
    cells = read_plain_netlist(arguments.netlist)
    driver, loads = scan_trace.connections(cells)
    centres = read_centres(arguments.def_file, arguments.lef)
    modules, top = read_modules(arguments.synth)
    registers = new_registers(arguments.patch)
    new = set(registers)
    faults = []
    if not registers:
        faults.append(f"FAIL {arguments.patch}: no new register")

    # CLOCK LEAVES
    rows = [("register", "RTL clock", "root traced", "leaf", "distance um", "nearest")]
    leaves_of = {}
    for register in registers:
        if register not in cells:
            faults.append(f"FAIL clock {register}: not in the layout netlist")
            continue
        if register not in centres:
            faults.append(f"FAIL clock {register}: no placement in the DEF, or no size in the LEF for its cell")
            continue
        rtl = rtl_clock(modules, top, register)
        leaf = cells[register][1].get("CLK", "")
        traced = clock_root(cells, driver, leaf)
        own_driver = driver.get(leaf)
        own_distance = distance(centres[register], centres[own_driver]) if own_driver in centres else None
        nearest = "no"
        if rtl is None:
            faults.append(f"FAIL clock {register}: no clock gate or clock port found for it in the product's netlist")
        elif root_net(cells, rtl) is None:
            faults.append(f"FAIL clock {register}: its RTL clock {rtl} is not in the layout")
        else:
            if rtl not in leaves_of:
                leaves_of[rtl] = [(net, driver[net]) for net in tree_leaves(cells, driver, loads, root_net(cells, rtl), new)
                                  if driver.get(net) in centres]
            candidates = [(distance(centres[register], centres[cell]), net) for net, cell in leaves_of[rtl]]
            best_distance, best_leaf = min(candidates) if candidates else (None, None)
            if traced != rtl:
                faults.append(f"FAIL clock {register}: root traced {traced}, RTL clock {rtl}")
            elif leaf not in {net for net, _ in leaves_of[rtl]}:
                faults.append(f"FAIL clock {register}: {leaf} is not a leaf of {rtl}")
            elif own_distance > best_distance + SAME_DISTANCE:
                faults.append(f"FAIL clock {register}: leaf {leaf} is {own_distance:.2f} um away, leaf {best_leaf} "
                              f"of {rtl} is {best_distance:.2f} um away")
            else:
                nearest = "yes"
        rows.append((register, rtl or "-", traced or "-", leaf,
                     f"{own_distance:.2f}" if own_distance is not None else "-", nearest))
    print("NEW REGISTERS ON CLOCK LEAVES")
    print("Distance is from the register's centre to the centre of the leaf's driver, along x plus y.")
    table(rows)
    print()

    # SCAN CHAINS
    chains, chain_of = scan_trace.trace_chains(cells)
    rows = [("register", "chain", "position", "predecessor", "successor", "chain clock", "own clock")]
    for register in registers:
        own_clock = scan_trace.clock_port(cells, driver, cells.get(register, ("", {}))[1].get("CLK", ""))
        if register not in chain_of:
            rows.append((register, "-", "-", "-", "-", "-", own_clock))
            faults.append(f"FAIL chain {register}: on no chain")
            continue
        chain = chain_of[register]
        flops, _, _, fault = chains[chain]
        position = flops.index(register)
        predecessor = flops[position - 1] if position else f"scan_in[{chain}]"
        if position + 1 < len(flops):
            successor = flops[position + 1]
        else:
            successor = "-" if fault else f"scan_out[{chain}]"
        chain_clock = scan_trace.CLOCK_OF_CHAIN[chain]
        rows.append((register, chain, position + 1, predecessor, successor, chain_clock, own_clock))
        if own_clock != chain_clock:
            faults.append(f"FAIL chain {register}: on chain {chain} ({chain_clock}), its own clock is {own_clock}")
    print("NEW REGISTERS ON SCAN CHAINS")
    print("Position 1 is the flop next to scan_in.")
    table(rows)
    print()
    for chain, (flops, _, clocks, fault) in enumerate(chains):
        counts = ", ".join(f"{count} on {clock}" for clock, count in clocks.items())
        print(f"chain {chain}  {len(flops):5d} flops  {scan_trace.CLOCK_OF_CHAIN[chain]:7s}  {counts or '-'}  "
              f"{'FAIL ' + fault if fault else 'ok'}")
        if fault:
            faults.append(f"FAIL chain {chain}: {fault}")
    scan_flops = sum(1 for cell_type, _ in cells.values() if scan_trace.SCAN_FLOP.match(cell_type))
    print(f"scan flops {scan_flops}, on chains {len(chain_of)}, on no chain {scan_flops - len(chain_of)}")
    if scan_flops != len(chain_of):
        faults.append(f"FAIL chains: {scan_flops - len(chain_of)} scan flops on no chain")
    print()

    # VERDICT
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL new registers: {len(faults)} failure{'s' if len(faults) > 1 else ''} in {arguments.netlist}")
        return 1
    print(f"PASS new registers: {len(registers)} registers on the nearest leaf of their RTL clock and on chains "
          f"of their own clock, {len(chains)} chains of one clock each")
    return 0


# CONNECTIONS BEFORE PLACEMENT
# The patch moves functional loads only. Every released scan flop and clock gate keeps the nets of its scan and
# clock pins, and each of those nets keeps its released drivers up through buffers and inverters, because a
# released net driven by new logic would carry the new function under the old name.
CHECKED_PINS = [(scan_trace.SCAN_FLOP, ("SI", "SE", "CLK")), (scan_trace.CLOCK_GATE, ("CLK", "SE"))]


def upstream(cells, driver, net):
    path = []
    for _ in range(LONGEST_TREE):
        path.append((net, driver.get(net)))
        if net not in driver or scan_trace.inversion(cells[driver[net]][0]) is None:
            break
        net = cells[driver[net]][1].get("A", "")
    return path


def check_connections(arguments):
    released = read_plain_netlist(arguments.released)
    patched = read_plain_netlist(arguments.patched)
    released_driver, _ = scan_trace.connections(released)
    patched_driver, _ = scan_trace.connections(patched)
    faults = []
    counts = defaultdict(int)
    for name, (cell_type, pins) in sorted(released.items()):
        checked = next((checked for pattern, checked in CHECKED_PINS if pattern.match(cell_type)), None)
        if checked is None:
            continue
        kind = "scan flop" if checked[0] == "SI" else "clock gate"
        counts[kind] += 1
        if name not in patched:
            faults.append(f"FAIL connection {name}: released {kind} removed by the patch")
            continue
        for pin in checked:
            net = pins.get(pin)
            patched_net = patched[name][1].get(pin)
            if patched_net != net:
                faults.append(f"FAIL connection {name} {pin}: on {patched_net}, released on {net}")
                continue
            released_path = upstream(released, released_driver, net)
            patched_path = upstream(patched, patched_driver, net)
            for released_step, patched_step in zip_longest(released_path, patched_path, fillvalue=(None, None)):
                if released_step != patched_step:
                    faults.append(f"FAIL connection {name} {pin}: {patched_step[0]} is driven by {patched_step[1]}, "
                                  f"released {released_step[0]} by {released_step[1]}")
                    break
    print(f"released scan flops checked: {counts['scan flop']} (SI, SE and CLK)")
    print(f"released clock gates checked: {counts['clock gate']} (CLK and SE)")
    print("Each pin must keep its released net, and the net its released drivers up to the first that is not a "
          "buffer or inverter.")
    for fault in faults:
        print(fault)
    if not counts["scan flop"]:
        print(f"FAIL patch connections: no scan flop in {arguments.released}")
        return 1
    if faults:
        print(f"FAIL patch connections: {len(faults)} difference{'s' if len(faults) > 1 else ''} in "
              f"{arguments.patched}")
        return 1
    print(f"PASS patch connections: {counts['scan flop']} scan flops and {counts['clock gate']} clock gates keep "
          f"their scan and clock nets")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--synth", required=True, help="the product's synthesized netlist")
    layout.add_argument("--patch", required=True, help="the logic patch that names the new registers")
    layout.add_argument("--lef", action="append", required=True,
                        help="a LEF with cell sizes, given once for each file")
    connections = commands.add_parser("connections")
    connections.add_argument("--released", required=True)
    connections.add_argument("--patched", required=True)
    arguments = parser.parse_args()

    inputs = vars(arguments).copy()
    del inputs["command"]
    missing = [path for value in inputs.values() for path in (value if isinstance(value, list) else [value])
               if not Path(path).is_file()]
    if missing:
        print(f"FAIL {arguments.command}: missing input {' '.join(missing)}")
        return 1
    return check_layout(arguments) if arguments.command == "layout" else check_connections(arguments)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
CLOCK_OF_CHAIN = ["cfg_clk"] + ["clk"] * (CHAINS - 1)
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
STATEMENT_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
LONGEST_PATH = 32                               # buffers and inverters between two chain links


def read_cells(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for statement in re.split(r";(?=\s)", text):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in STATEMENT_WORDS or not statement:
            continue
        if word == "assign":
            left, right = (side.strip() for side in statement[len("assign"):].split("=", 1))
            cells[f"assign {left}"] = ("assign", {"A": right, "Y": left})
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell_type, name, body = match.groups()
        cells[name] = (cell_type, dict(PIN.findall(body)))
    return cells


def read_netlist(path):
    return read_cells(Path(path).read_text())


def inversion(cell_type):
    if cell_type == "assign" or BUFFER.match(cell_type):
        return 0
    if INVERTER.match(cell_type):
        return 1
    return None


def connections(cells):
    loads = defaultdict(list)
    driver = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    return driver, loads


# CLOCK OF A SCAN FLOP
def clock_port(cells, driver, net):
    for _ in range(64):
        if net in ("clk", "cfg_clk"):
            return net
        if net not in driver:
            return None
        cell_type, pins = cells[driver[net]]
        if inversion(cell_type) is not None:
            net = pins["A"]
        elif CLOCK_GATE.match(cell_type):
            net = pins["CLK"]
        else:
            return None
    return None


# NEXT LINK
# A chain link runs from a net to the SI pin of the next flop or to a scan output, through buffers and inverters
# only. Every target reached that way is returned with the number of inversions to it.
def link_targets(cells, loads, start):
    found = []
    frontier = [(start, 0)]
    seen = {start}
    for _ in range(LONGEST_PATH):
        next_frontier = []
        for net, inversions in frontier:
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for name, pin in loads[net]:
                cell_type, pins = cells[name]
                if SCAN_FLOP.match(cell_type) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and inversion(cell_type) is not None:
                    output = pins.get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        next_frontier.append((output, inversions + inversion(cell_type)))
        frontier = next_frontier
    return found


# ONE CHAIN
# Returns the chain's flops in shift order, its inversions, its flops counted by clock port and the fault that
# stopped the trace, if any. Every flop reached is entered in chain_of.
def trace_chain(cells, driver, loads, chain, chain_of):
    net = f"scan_in[{chain}]"
    inversions = 0
    flops = []
    clocks = defaultdict(int)
    fault = None
    while fault is None:
        reached = link_targets(cells, loads, net)
        if len(reached) != 1:
            where = f"after {flops[-1]}" if flops else "at scan_in"
            fault = f"{'no link' if not reached else f'{len(reached)} links'} {where}"
            break
        kind, target, link_inversions = reached[0]
        inversions += link_inversions
        if kind == "port":
            if target != chain:
                fault = f"ends at scan_out[{target}]"
            break
        if target in chain_of:
            fault = f"{target} is already on chain {chain_of[target]}"
            break
        chain_of[target] = chain
        flops.append(target)
        inversions += 1                         # SI to QN inverts
        clocks[clock_port(cells, driver, cells[target][1].get("CLK", ""))] += 1
        net = cells[target][1].get("QN", "")
    foreign = {clock: count for clock, count in clocks.items() if clock != CLOCK_OF_CHAIN[chain]}
    if fault is None and foreign:
        fault = "flops on other clocks: " + ", ".join(f"{count} on {clock}" for clock, count in foreign.items())
    return flops, inversions, clocks, fault


def trace_chains(cells):
    driver, loads = connections(cells)
    chain_of = {}
    chains = [trace_chain(cells, driver, loads, chain, chain_of) for chain in range(CHAINS)]
    return chains, chain_of


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_trace.py NETLIST PLUSARGS_FILE")
    cells = read_netlist(sys.argv[1])
    chains, chain_of = trace_chains(cells)
    scan_flops = {name for name, (cell_type, _) in cells.items() if SCAN_FLOP.match(cell_type)}
    faults = []
    results = []
    for chain, (flops, inversions, _, fault) in enumerate(chains):
        if fault:
            faults.append(f"chain {chain}: {fault}")
        results.append((chain, len(flops), inversions % 2, fault))

    # REPORT
    for chain, length, inverting, fault in results:
        state = "FAIL " + fault if fault else "ok"
        print(f"chain {chain}  {length:5d} flops  {'inverting' if inverting else 'non-inverting':13s}  {state}")
    unchained = len(scan_flops) - len(chain_of)
    print(f"scan flops {len(scan_flops)}, on chains {len(chain_of)}, on no chain {unchained}")
    if unchained:
        faults.append(f"{unchained} scan flops on no chain")

    # A broken chain gets length 0, which the testbench never accepts.
    arguments = []
    for chain, length, inverting, fault in results:
        arguments.append(f"+chain_length_{chain}={0 if fault else length}")
        arguments.append(f"+chain_invert_{chain}={inverting}")
    Path(sys.argv[2]).write_text("\n".join(arguments) + "\n")

    if faults:
        print("SCAN TRACE FAIL: " + "; ".join(faults))
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()

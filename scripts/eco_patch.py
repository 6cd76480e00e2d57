#!/usr/bin/env python3
"""Derive, apply and check a logic patch between two gate netlists of the same top."""
import argparse
import copy
import gzip
import hashlib
import heapq
import random
import re
import os
import subprocess
import sys
from collections import defaultdict, deque

# LIBERTY
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeregfile_")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found[1], {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found and cell is not None:
                    pin = found[1]
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if found and pin is not None:
                    if found[1] == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif found[1] == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = found[1]
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: {expression}")


# STRUCTURAL VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,;:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_modules(path):
    stream = list(tokens_of(open(path).read()))
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while stream[position] != ";":
            position += 1
        position += 1
        return stream[start:position - 1]

    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        header = statement()
        module = {"name": header[1], "ports": [t for t in header[2:] if t not in "(),"], "widths": {},
                  "direction": {}, "instances": [], "assigns": []}
        modules[module["name"]] = module
        while stream[position] != "endmodule":
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                width = None
                rest = words[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    module["widths"][name] = width
                    if kind != "wire":
                        module["direction"][name] = kind
            elif kind == "assign":
                split = words.index("=")
                module["assigns"].append((words[1:split], words[split + 1:]))
            else:
                master, name = words[0], words[1]
                connections = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ".":
                        pin = words[index + 1]
                        depth = 0
                        end = index + 2
                        while True:
                            if words[end] == "(":
                                depth += 1
                            elif words[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        connections[pin] = words[index + 3:end]
                        index = end + 1
                    else:
                        index += 1
                module["instances"].append((master, name, connections))
        position += 1
    return modules


def bits_of(words, widths):
    """The bits of an expression, most significant first: names, constants, selects and concatenations."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)", word)
        if constant:
            digits = constant[2].replace("_", "").rjust(int(constant[1]), "0")
            bits.extend(f"1'b{digit}" for digit in digits[-int(constant[1]):])
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{word}[{words[index + 2]}]")
                index += 4
            continue
        width = widths.get(word)
        if width is None:
            bits.append(word)
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        index += 1
    return bits


def port_bits(module, port):
    return bits_of([port], module["widths"])


class Netlist:
    """A flat netlist: cells with their pins' nets, and the top's ports by bit."""

    def __init__(self, path, top, library, renames=None):
        self.renames = renames or {}
        modules = read_modules(path)
        if top not in modules:
            sys.exit(f"{path}: no module {top}")
        self.cells = {}
        self.library = library
        top_module = modules[top]
        self.inputs = [bit for port in top_module["ports"] if top_module["direction"].get(port) == "input"
                       for bit in port_bits(top_module, port)]
        self.outputs = [bit for port in top_module["ports"] if top_module["direction"].get(port) == "output"
                        for bit in port_bits(top_module, port)]
        self.alias = {}
        self.flatten(modules, top_module, "", {})
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)
        self.outputs_net = {bit: self.resolve(bit) for bit in self.outputs}
        self.index()

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def flatten(self, modules, module, prefix, bound):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            for target, source in zip(bits_of(left, module["widths"]), bits_of(right, module["widths"])):
                self.alias[net_of(target)] = net_of(source)
        for master, name, connections in module["instances"]:
            if master in modules:
                child = modules[master]
                child_bound = {}
                for port, words in connections.items():
                    outer = [net_of(bit) for bit in bits_of(words, module["widths"])]
                    inner = port_bits(child, port)
                    if len(outer) != len(inner):
                        sys.exit(f"{prefix}{name}.{port}: {len(outer)} bits for {len(inner)}")
                    child_bound.update(zip(inner, outer))
                self.flatten(modules, child, f"{prefix}{name}/", child_bound)
            else:
                pins = {}
                for pin, words in connections.items():
                    bits = bits_of(words, module["widths"])
                    if len(bits) == 1:
                        pins[pin] = net_of(bits[0])
                    else:
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = net_of(bit)
                self.cells[prefix + name] = [master, pins]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master not in self.library:
            sys.exit(f"cell {master} is in no library")
        return pin.split("[", 1)[0] in self.library[master]["outputs"]

    def register_name(self, name):
        return self.renames.get(name, name)

    def kind(self, master):
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if MACRO.match(master):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if SEQUENTIAL.match(master):
            return "flop"
        return "logic"


def register_key(name):
    return name.split("$", 1)[0]


# SIMULATION
RANDOM_WIDTH = 4096
LANE_LIMIT = 4096
# A net is driven anew only where the vectors that decide its value are this many at least.
CARE_LEAST = 32
WIDTH = RANDOM_WIDTH + LANE_LIMIT
MASK = (1 << WIDTH) - 1


# Counterexamples of the proofs, as assignments of keys, each one more bit above the random ones.
LANES = []
LANE_WORDS = {}
RANDOM_WORDS = {}


def vector(key, seed):
    """The same random word for the same key in every netlist: half uniform, a quarter sparse, a quarter dense."""
    if (key, seed) not in RANDOM_WORDS:
        RANDOM_WORDS[key, seed] = random_word(key, seed)
    return RANDOM_WORDS[key, seed] | LANE_WORDS.get(key, 0)


def random_word(key, seed):
    source = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
    words = [source.getrandbits(RANDOM_WIDTH) for _ in range(3)]
    quarter = RANDOM_WIDTH // 4
    sparse = words[0] & words[1] & words[2]
    dense = words[0] | words[1] | words[2]
    low = (1 << (2 * quarter)) - 1
    mid = ((1 << quarter) - 1) << (2 * quarter)
    high = ((1 << quarter) - 1) << (3 * quarter)
    return (words[0] & low) | (sparse & mid) | (dense & high)


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.order()

    def order(self):
        netlist = self.netlist
        pending = {}
        ready = deque()
        for name, (master, pins) in netlist.cells.items():
            if netlist.kind(master) != "logic":
                continue
            count = 0
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    continue
                driver = netlist.driver.get(net)
                if driver and netlist.kind(netlist.cells[driver[0]][0]) == "logic":
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        self.sequence = []
        while ready:
            name = ready.popleft()
            self.sequence.append(name)
            master, pins = netlist.cells[name]
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    continue
                for load, load_pin in netlist.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(self.sequence) != len(pending):
            sys.exit(f"combinational loop: {len(pending) - len(self.sequence)} cells unordered")

    def run(self, seed, constants, zero_keys=(), overrides=None):
        """Values of every net; sources are keyed so that two netlists get the same words."""
        netlist = self.netlist
        values = {"1'b0": 0, "1'b1": MASK, "1'bx": vector("x", seed), "1'bz": vector("z", seed)}
        for bit in netlist.inputs:
            net = netlist.resolve(bit)
            values[net] = constants[bit] if bit in constants else vector("port:" + bit, seed)
        for name, (master, pins) in netlist.cells.items():
            kind = netlist.kind(master)
            if kind == "logic":
                continue
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    continue
                if kind == "one":
                    values[net] = MASK
                elif kind == "zero":
                    values[net] = 0
                elif kind == "flop":
                    key = register_key(netlist.register_name(name))
                    state = 0 if key in zero_keys else vector("state:" + key, seed)
                    values[net] = (MASK ^ state) if pin == "QN" else state
                else:
                    values[net] = vector(f"{kind}:{name}/{pin}", seed)
        self.floating = vector("floating", seed)
        return self.evaluate(values, self.sequence, overrides)

    def evaluate(self, values, sequence, overrides=None):
        netlist = self.netlist
        floating = self.floating
        for name in sequence:
            master, pins = netlist.cells[name]
            inputs = {pin: values.get(net, floating) for pin, net in pins.items()
                      if not netlist.is_output(master, pin)}
            for pin, function in self.functions[master].items():
                if pin in pins:
                    values[pins[pin]] = function(inputs) & MASK
                    if overrides and pins[pin] in overrides:
                        values[pins[pin]] = overrides[pins[pin]]
        return values


def functions_of(library, masters):
    compiled = {}
    for master in masters:
        if master not in library:
            continue
        outputs = {}
        for pin, text in library[master]["outputs"].items():
            if text:
                outputs[pin] = compile_function(text)
        compiled[master] = outputs
    return compiled


# OBSERVED POINTS
def sinks_of(netlist):
    """Each point whose value the design keeps or shows, by a key that both netlists share, with its net."""
    sinks = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(master)
        if kind == "flop":
            sinks["D:" + register_key(netlist.register_name(name))] = pins.get("D", "1'bx")
        elif kind == "gate":
            sinks[f"EN:{name}"] = pins.get("ENA", "1'bx")
        elif kind == "macro":
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    sinks[f"M:{name}/{pin}"] = net
    for bit, net in netlist.outputs_net.items():
        sinks["O:" + bit] = net
    return sinks


# PROOFS
# The two netlists as one BLIF miter, cut at the registers, which ABC proves or answers with a counterexample.
def cover(function, inputs):
    """The on-set of a cell output as BLIF rows over its inputs."""
    rows = []
    for value in range(1 << len(inputs)):
        assignment = {pin: (MASK if value >> position & 1 else 0) for position, pin in enumerate(inputs)}
        if function(assignment) & 1:
            rows.append("".join(str(value >> position & 1) for position in range(len(inputs))) + " 1")
    return rows


class Miter:
    def __init__(self, library, functions):
        self.library = library
        self.functions = functions
        self.covers = {}
        self.keys = {}
        self.lines = []

    def key(self, text):
        if text not in self.keys:
            self.keys[text] = f"k{len(self.keys)}"
        return self.keys[text]

    def add(self, netlist, side, constants, cells=None):
        def net(name):
            return f"{side}{name}"

        lines = self.lines
        for bit in netlist.inputs:
            source = netlist.resolve(bit)
            if bit in constants:
                lines.append(f".names {net(source)}" + ("\n1" if constants[bit] else ""))
            else:
                lines.append(f".names {self.key('port:' + bit)} {net(source)}\n1 1")
        lines.append(".names " + net("1'b1") + "\n1")
        lines.append(".names " + net("1'b0"))
        names = netlist.cells if cells is None else sorted(cells)
        for name in names:
            master, pins = netlist.cells[name]
            kind = netlist.kind(master)
            outputs = [(pin, value) for pin, value in pins.items() if netlist.is_output(master, pin)]
            if kind == "logic":
                inputs = [pin for pin in netlist.library[master]["inputs"] if pin in pins]
                for pin, value in outputs:
                    function = self.functions[master].get(pin)
                    if function is None:
                        continue
                    if (master, pin) not in self.covers:
                        self.covers[master, pin] = cover(function, inputs)
                    lines.append(".names " + " ".join(net(pins[p]) for p in inputs) + f" {net(value)}")
                    lines.extend(self.covers[master, pin])
            elif kind in ("one", "zero"):
                for pin, value in outputs:
                    lines.append(f".names {net(value)}" + ("\n1" if kind == "one" else ""))
            elif kind == "flop":
                state = self.key("state:" + register_key(netlist.register_name(name)))
                for pin, value in outputs:
                    lines.append(f".names {state} {net(value)}\n" + ("0 1" if pin == "QN" else "1 1"))
            else:
                for pin, value in outputs:
                    lines.append(f".names {self.key(f'{kind}:{name}/{pin}')} {net(value)}\n1 1")

    def write(self, path, pairs):
        with open(path, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(self.keys.values()) + "\n")
            handle.write(".outputs " + " ".join(f"x{index}" for index in range(len(pairs))) + "\n")
            for line in self.lines:
                handle.write(line + "\n")
            for index, (left, right) in enumerate(pairs):
                handle.write(f".names a{left} b{right} x{index}\n10 1\n01 1\n")
            handle.write(".end\n")


def check_points(library, functions, old, new, pairs, constants, work, label, conflicts=20000, old_cells=None,
                 new_cells=None):
    """Each pair proved equal, shown different by a counterexample, or left undecided, in one run of ABC; with cells
    given, the miter holds those cells of each netlist alone (the cones of the pairs)."""
    miter = Miter(library, functions)
    miter.add(old, "a", constants, old_cells)
    miter.add(new, "b", constants, new_cells)
    blif = f"{work}/{label}.blif"
    miter.write(blif, pairs)
    result_blif = f"{work}/{label}_result.blif"
    cex = f"{work}/{label}.cex"
    for path in (result_blif, cex):
        if os.path.exists(path):
            os.remove(path)
    script = (f"read_blif {blif}; strash; fraig; &get; &sat -a -z -C {conflicts}; &put; write_blif {result_blif}; "
              f"write_cex -a {cex}")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    open(f"{work}/{label}.log", "w").write(result.stdout + result.stderr)
    if not os.path.exists(result_blif):
        sys.exit(f"{label}: ABC wrote no result, see {work}/{label}.log")
    # A proved output is a constant 0, or a buffer of one.
    proved = set()
    aliases = {}
    block = None
    for line in open(result_blif).read().replace("\\\n", " ").split("\n") + [".end"]:
        if line.startswith("."):
            if block and block[0][-1].startswith("po"):
                words, rows = block
                if len(words) == 2 and all(row == "0" for row in rows):
                    proved.add(int(words[1][2:]))
                elif len(words) == 3 and words[1].startswith("po") and rows == ["1 1"]:
                    aliases[int(words[2][2:])] = int(words[1][2:])
            words = line.split()
            block = (words, []) if words and words[0] == ".names" else None
        elif block is not None and line.strip():
            block[1].append(line.strip())
    for output, source in aliases.items():
        if source in proved:
            proved.add(output)
    keys = list(miter.keys)
    differ = {}
    if os.path.exists(cex):
        output = None
        for line in open(cex):
            found = re.match(r"# CEX for output (\d+)", line)
            if found:
                output = int(found[1])
            elif output is not None and re.fullmatch(r"[01]+", line.strip()) and len(line.strip()) == len(keys):
                differ[output] = {key: bit == "1" for key, bit in zip(keys, line.strip())}
                output = None
    undecided = [index for index in range(len(pairs)) if index not in proved and index not in differ]
    return proved, differ, undecided


# PATCH
def scan_twin(master):
    found = re.match(r"DFFHQN(x\d+)_ASAP7_75t_(\w+)$", master)
    if not found:
        sys.exit(f"register cell {master} has no scan twin")
    return f"SDFH{found[1]}_ASAP7_75t_{found[2]}"


class Patch:
    """Edits of the old netlist that give it the new netlist's function."""

    def __init__(self, old, new, functions, seed, constants):
        self.old = old
        self.new = new
        self.functions = functions
        self.seed = seed
        self.constants = constants
        self.cells = {}          # added: name -> [master, pins]
        self.moves = []          # (instance, pin, old net, new net)
        self.removed = []
        self.copied = {}         # new net -> old net carrying its function
        self.inverters = {}
        self.kept = set()        # loads of a rectification net that keep the released driver
        self.count = 0
        self.scan_enable = old.resolve("scan_en")
        self.old_keys = {register_key(old.register_name(name)) for name, (master, pins) in old.cells.items()
                         if old.kind(master) == "flop"}
        self.new_registers = {register_key(name): name for name, (master, pins) in new.cells.items()
                              if new.kind(master) == "flop" and register_key(name) not in self.old_keys}

    def fresh(self, stem):
        self.count += 1
        return f"r2_{stem}{self.count}"

    def simulate(self):
        self.old.index()
        self.simulator = Simulator(self.old, self.functions)
        self.simulator.position = {name: index for index, name in enumerate(self.simulator.sequence)}
        self.old_values = self.simulator.run(self.seed, self.constants)
        for net, twin in list(self.copied.items()):
            if not twin.startswith("1'b") and self.old_values.get(twin) != self.new_values.get(net):
                del self.copied[net]
        # A net in its own polarity comes before a complement, which costs an inverter, and a cell's output before
        # an input port, whose buffer must stay its only load.
        self.available = {}
        ports = set(self.old.resolve(bit) for bit in self.old.inputs)
        nets = [net for net, value in self.old_values.items() if value not in (0, MASK) and not net.startswith("1'b")]
        nets.sort(key=lambda net: net in ports)
        for inverse in (False, True):
            for net in nets:
                value = self.old_values[net]
                self.available.setdefault(MASK ^ value if inverse else value, (net, inverse))

    def checkpoint(self):
        return set(self.cells), dict(self.copied), dict(self.inverters), len(self.moves)

    def added_since(self, mark):
        return [name for name in self.cells if name not in mark[0]]

    def rollback(self, mark):
        names, copied, inverters, moves = mark
        for instance, pin, previous, net in reversed(self.moves[moves:]):
            self.old.cells[instance][1][pin] = previous
        del self.moves[moves:]
        for name in self.added_since(mark):
            del self.cells[name]
            del self.old.cells[name]
        self.copied = copied
        self.inverters = inverters

    def add_cell(self, name, master, pins):
        self.cells[name] = [master, dict(pins)]
        self.old.cells[name] = [master, dict(pins)]

    def inverted(self, net):
        if net not in self.inverters:
            name = self.fresh("c")
            output = self.fresh("n")
            self.add_cell(name, "INVx1_ASAP7_75t_R", {"A": net, "Y": output})
            self.inverters[net] = output
        return self.inverters[net]

    def clock_of(self, net):
        """The old netlist's root net for the clock of a new register."""
        driver = self.new.driver.get(net)
        if driver is None:
            return self.old.resolve(net)
        name, pin = driver
        master = self.new.cells[name][0]
        if self.new.kind(master) != "gate" or name not in self.old.cells:
            sys.exit(f"clock {net} of a new register comes from {name}, which the old netlist lacks")
        return self.old.cells[name][1][pin]

    def net_for(self, net):
        """A net of the old netlist with the new net's function, copying what it lacks."""
        if net in self.copied:
            return self.copied[net]
        value = self.new_values.get(net)
        if net.startswith("1'b"):
            return net
        if value is not None and value in self.available:
            found, inverse = self.available[value]
            result = self.inverted(found) if inverse else found
            self.copied[net] = result
            return result
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"new net {net} has no driver and no twin in the old netlist")
        name, pin = driver
        master, pins = self.new.cells[name]
        kind = self.new.kind(master)
        if kind == "flop":
            self.register(name)
            return self.copied[net]
        if kind not in ("logic", "one", "zero"):
            sys.exit(f"new net {net} comes from {master} {name}, which the patch cannot copy")
        copy = self.fresh("c")
        outputs = {}
        for output_pin, output_net in pins.items():
            if self.new.is_output(master, output_pin):
                outputs[output_pin] = self.fresh("n")
                self.copied[output_net] = outputs[output_pin]
        connections = dict(outputs)
        for input_pin, input_net in pins.items():
            if not self.new.is_output(master, input_pin):
                connections[input_pin] = self.net_for(input_net)
        self.add_cell(copy, master, connections)
        return self.copied[net]

    def register(self, name):
        master, pins = self.new.cells[name]
        output = self.fresh("n")
        self.copied[pins["QN"]] = output
        self.add_cell(name, scan_twin(master), {"CLK": self.clock_of(pins["CLK"]), "QN": output,
                                                "SE": self.scan_enable, "SI": self.scan_enable, "D": "1'b0"})
        self.cells[name][1]["D"] = self.old.cells[name][1]["D"] = self.net_for(pins["D"])

    def move(self, instance, pin, net):
        previous = self.old.cells[instance][1].get(pin)
        if previous == net:
            return
        self.old.cells[instance][1][pin] = net
        if instance in self.cells:
            self.cells[instance][1][pin] = net
        else:
            self.moves.append((instance, pin, previous, net))

    def sweep(self, loaded_before):
        self.old.index()
        outputs = set(self.old.outputs_net.values())
        while True:
            dead = []
            for name, (master, pins) in self.old.cells.items():
                # Spare cells stay for later metal-only changes.
                if name in self.cells or name not in loaded_before or name.startswith("spare_"):
                    continue
                if self.old.kind(master) not in ("logic", "one", "zero"):
                    continue
                driven = [net for pin, net in pins.items() if self.old.is_output(master, pin)]
                if all(not self.old.loads.get(net) and net not in outputs for net in driven):
                    dead.append(name)
            if not dead:
                return
            for name in dead:
                self.removed.append((name, self.old.cells[name][0]))
                del self.old.cells[name]
            self.old.index()


def loaded_cells(netlist):
    outputs = set(netlist.outputs_net.values())
    loaded = set()
    for name, (master, pins) in netlist.cells.items():
        if any(netlist.loads.get(net) or net in outputs for pin, net in pins.items() if netlist.is_output(master, pin)):
            loaded.add(name)
    return loaded


def cone_nets(netlist, roots, stop):
    """Nets behind the roots through logic cells, not beyond a net that stop() accepts."""
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or stop(net):
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        master, pins = netlist.cells[driver[0]]
        if netlist.kind(master) != "logic":
            continue
        stack.extend(value for pin, value in pins.items() if not netlist.is_output(master, pin))
    return seen


def sink_pin(netlist, key, renamed):
    kind, name = key.split(":", 1)
    if kind == "D":
        return renamed[name], "D"
    if kind == "EN":
        return name, "ENA"
    if kind == "M":
        instance, pin = name.rsplit("/", 1)
        return instance, pin
    sys.exit(f"{key}: the patch does not change a port's function")


def taint_of(netlist, sources):
    """Nets behind the outputs of the given registers, through logic."""
    nets = set()
    for name in sources:
        master, pins = netlist.cells[name]
        nets.update(net for pin, net in pins.items() if netlist.is_output(master, pin))
    return fanout_nets_of(netlist, nets)


def fanout_nets_of(netlist, roots):
    seen = set(roots)
    stack = list(roots)
    while stack:
        for load, pin in netlist.loads.get(stack.pop(), []):
            master, pins = netlist.cells[load]
            if netlist.kind(master) != "logic":
                continue
            for output_pin, output in pins.items():
                if netlist.is_output(master, output_pin) and output not in seen:
                    seen.add(output)
                    stack.append(output)
    return seen


def add_lanes(assignments):
    for assignment in assignments:
        if len(LANES) >= LANE_LIMIT:
            return
        bit = 1 << (RANDOM_WIDTH + len(LANES))
        for key, value in assignment.items():
            if value:
                LANE_WORDS[key] = LANE_WORDS.get(key, 0) | bit
        LANES.append(assignment)


class Values:
    """The new netlist's values, with the new registers free and at 0, made again when counterexamples add vectors."""

    def __init__(self, new, functions, constants, seed, new_registers):
        self.simulator = Simulator(new, functions)
        self.constants = constants
        self.seed = seed
        self.zero_keys = set(new_registers)
        self.lanes = -1
        self.refresh()

    def refresh(self):
        if self.lanes == len(LANES):
            return False
        self.lanes = len(LANES)
        self.full = self.simulator.run(self.seed, self.constants)
        self.zero = self.simulator.run(self.seed, self.constants, zero_keys=self.zero_keys)
        return True


# RECTIFICATION BY PROOF
# A released net n is a rectification net for a set of points when, with its functional loads driven by a new function
# f, each of those points equals the product's netlist for every input and register state. The candidates are the
# released nets whose values equal, with every new register at 0, those of a net of the product's netlist that the new
# registers change: n then carries the released version of that net, and f is a copy of the new version's cells, down
# to nets that the patched netlist has (functions accepted before and the new registers among them). Simulation
# proposes and rejects candidates; a candidate is accepted only when ABC proves every point behind its moved loads,
# and an undecided proof rejects it. Scan input, scan enable and clock pins stay on the released driver, and so do
# loads through which no open point is reached.
SCAN_PINS = {"SI", "SE", "CLK"}
COPY_LIMIT = 400                          # cells of a new function beyond which a candidate is not tried
FACTOR_LIMIT = 16                         # cells of a factor that a gate joins to a released net
PAIR_FACTOR_LIMIT = 6                     # cells of a factor that a gate of its own joins to a second net
PAIR_TRIES = 8                            # factors tried for each gate of a made factor
GATES = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2xp5_ASAP7_75t_R"}


def cone_cells(netlist, roots):
    """Cells behind the given nets: logic, through to the registers, gates, macros and ties that start it."""
    cells = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in cells:
            continue
        cells.add(driver[0])
        master, pins = netlist.cells[driver[0]]
        if netlist.kind(master) == "logic":
            stack.extend(value for pin, value in pins.items() if not netlist.is_output(master, pin))
    return cells


class Prover:
    """Proofs of chosen points of the patched netlist against the new one, on the cones of those points alone."""

    def __init__(self, library, functions, new, sinks_new, constants, work):
        self.library = library
        self.functions = functions
        self.new = new
        self.sinks_new = sinks_new
        self.constants = constants
        self.work = work
        self.count = 0

    def __call__(self, old, keys, label):
        keys = sorted(keys)
        sinks_old = sinks_of(old)
        pairs = [(sinks_old[key], self.sinks_new[key]) for key in keys]
        self.count += 1
        proved, differ, undecided = check_points(
            self.library, self.functions, old, self.new, pairs, self.constants, self.work, f"{label}{self.count}",
            old_cells=cone_cells(old, [a for a, b in pairs]), new_cells=cone_cells(self.new, [b for a, b in pairs]))
        return ({keys[index] for index in proved}, {keys[index]: cex for index, cex in differ.items()},
                [keys[index] for index in undecided])


def point_pin(key, renamed):
    if key.startswith("O:"):
        return None
    return sink_pin(None, key, renamed)


def point_group(key):
    return re.sub(r"\[\d+\]", "", key.split("$", 1)[0])


class Rectifier:
    def __init__(self, patch, old, new, sinks_new, values, tainted, prover, log, renamed):
        self.patch = patch
        self.old = old
        self.new = new
        self.sinks_new = sinks_new
        self.values = values
        self.tainted = tainted
        self.prover = prover
        self.log = log
        # Each register point by its instance, the new registers under their own names.
        self.renamed = dict(renamed)
        self.renamed.update(patch.new_registers)
        self.point_of_pin = {}
        self.outputs = {net: bit for bit, net in old.outputs_net.items()}
        self.ports = {old.resolve(bit) for bit in old.inputs} | set(old.outputs_net.values())
        self.made = []
        self.index_changed()

    def index_changed(self):
        """The new versions of released nets, by their values with the new registers at 0."""
        self.changed = {}
        full, zero = self.values.full, self.values.zero
        for net in sorted(self.tainted):
            value = zero.get(net)
            if value is None or value in (0, MASK) or value == full.get(net):
                continue
            self.changed.setdefault(value, []).append((net, False))
            self.changed.setdefault(MASK ^ value, []).append((net, True))
        self.patch.new_values = full
        self.patch.simulate()

    def points(self):
        self.sinks_old = sinks_of(self.old)
        self.point_of_pin = {}
        for key in self.sinks_old:
            pin = point_pin(key, self.renamed)
            if pin:
                self.point_of_pin[pin] = key

    def copy_cost(self, net, limit=COPY_LIMIT):
        """Cells that a copy of a new net takes, or limit + 1 where it takes more."""
        patch, new = self.patch, self.new
        full = self.values.full
        seen = set()
        stack = [net]
        cells = 0
        while stack:
            other = stack.pop()
            if other in seen or other.startswith("1'b") or other in patch.copied or full.get(other) in patch.available:
                continue
            seen.add(other)
            driver = new.driver.get(other)
            if driver is None:
                continue
            master, pins = new.cells[driver[0]]
            if new.kind(master) != "logic":
                continue
            cells += 1
            if cells > limit:
                return limit + 1
            stack.extend(value for pin, value in pins.items() if not new.is_output(master, pin))
        return cells

    def factors(self):
        """Nets that a two-input gate can join to a released net: the new registers and the cheap nets behind them,
        each with its value, the cells its copy takes and how it is made, and the factors made by earlier gates."""
        full = self.values.full
        self.factor_list = []
        self.factor_by_value = {}
        entries = []
        for net in sorted(self.tainted):
            value = full.get(net)
            if value is None or value in (0, MASK):
                continue
            cost = self.copy_cost(net, FACTOR_LIMIT)
            if cost > FACTOR_LIMIT:
                continue
            for inverse in (False, True):
                entries.append((MASK ^ value if inverse else value, cost + inverse, ("new", net, inverse)))
        for net in self.made:
            value = self.patch.old_values.get(net)
            if value is not None and value not in (0, MASK):
                entries.append((value, 0, ("made", net)))
                entries.append((MASK ^ value, 1, ("made inverted", net)))
        entries.sort(key=lambda entry: (entry[1], entry[2]))
        self.factor_list = entries
        for entry in entries:
            self.factor_by_value.setdefault(entry[0], entry)

    def pair(self, care, want):
        """A factor that is want on care, made of one factor and one more net by a two-input gate: (cells, recipe), or
        None. The first factor is chosen to leave the least to the second: for AND the factors that are 1 wherever
        want is, fewest 1 where want is 0; for OR the factors that are 0 wherever want is 0, most 1 where want is."""
        ones = want & care
        zeros = ~want & care & MASK
        options = []
        for gate in ("and", "or"):
            if gate == "and":
                fitting = [(((value & zeros).bit_count(), cost), value, cost, recipe)
                           for value, cost, recipe in self.factor_list if not ones & ~value]
            else:
                fitting = [((-(value & ones).bit_count(), cost), value, cost, recipe)
                           for value, cost, recipe in self.factor_list if not value & zeros]
            fitting.sort(key=lambda entry: entry[0])
            for score, value, cost, recipe in fitting[:PAIR_TRIES]:
                if cost > PAIR_FACTOR_LIMIT:
                    continue
                if gate == "and":
                    need_ones, forbid = ones, value & zeros
                else:
                    need_ones, forbid = ones & ~value & MASK, zeros
                for other, (net, inverse) in self.patch.available.items():
                    if (need_ones & ~other) == 0 and (other & forbid) == 0:
                        options.append((cost + inverse + 1, (gate, recipe, ("net", net, inverse))))
                        break
                else:
                    for other, other_cost, other_recipe in self.factor_list:
                        if other_cost <= PAIR_FACTOR_LIMIT and (need_ones & ~other) == 0 and (other & forbid) == 0:
                            options.append((cost + other_cost + 1, (gate, recipe, other_recipe)))
                            break
        return min(options, key=lambda option: option[0]) if options else None

    def realize(self, recipe):
        """The patched netlist's net for a factor, made as its recipe says."""
        patch = self.patch
        kind = recipe[0]
        if kind == "new":
            net = patch.net_for(recipe[1])
            return patch.inverted(net) if recipe[2] else net
        if kind == "made":
            return recipe[1]
        if kind == "made inverted":
            return patch.inverted(recipe[1])
        if kind == "net":
            return patch.inverted(recipe[1]) if recipe[2] else recipe[1]
        gate, inner, outer = recipe
        first = self.realize(inner)
        second = self.realize(outer)
        output = patch.fresh("n")
        patch.add_cell(patch.fresh("c"), GATES[gate], {"A": first, "B": second, "Y": output})
        self.made.append(output)
        return output

    def describe(self, recipe):
        kind = recipe[0]
        if kind == "new":
            return f"{recipe[1]}{' inverted' if recipe[2] else ''}"
        if kind in ("made", "made inverted"):
            return f"the made factor {recipe[1]}{' inverted' if kind == 'made inverted' else ''}"
        if kind == "net":
            return f"{recipe[1]}{' inverted' if recipe[2] else ''}"
        gate, inner, outer = recipe
        return f"{gate.upper()}({self.describe(inner)}, {self.describe(outer)})"

    def combine(self, net, target, pairs=False):
        """The cheapest gate of the released net and one factor that gives the target values: (cells, gate, recipe),
        or None. With pairs, a factor may also be made of two nets by a gate of its own."""
        value = self.patch.old_values.get(net)
        if value is None or value == target:
            return None
        options = []
        exact = self.factor_by_value.get(target ^ value)
        if exact:
            options.append((exact[1] + 1, "xor", exact[2]))
        for gate, care, fits in (("and", value, (target & ~value & MASK) == 0),
                                 ("or", MASK ^ value, (value & ~target) == 0)):
            if not fits or care.bit_count() < CARE_LEAST:
                continue
            found = None
            for factor_value, cost, recipe in self.factor_list:
                if (factor_value ^ target) & care == 0:
                    found = (cost + 1, gate, recipe)
                    break
            if pairs and (found is None or found[0] > 2):
                made = self.pair(care, target)
                if made and (found is None or made[0] + 1 < found[0]):
                    found = (made[0] + 1, gate, made[1])
            if found:
                options.append(found)
        return min(options, key=lambda option: option[0]) if options else None

    def reach_of(self, loads):
        """The points behind load pins, and the logic cells between."""
        old = self.old
        cells = set()
        keys = set()
        stack = []
        for load, pin in loads:
            if old.kind(old.cells[load][0]) == "logic":
                stack.append(load)
            elif (load, pin) in self.point_of_pin:
                keys.add(self.point_of_pin[load, pin])
        while stack:
            name = stack.pop()
            if name in cells:
                continue
            cells.add(name)
            master, pins = old.cells[name]
            for pin, net in pins.items():
                if not old.is_output(master, pin):
                    continue
                if net in self.outputs:
                    keys.add("O:" + self.outputs[net])
                for load, load_pin in old.loads.get(net, []):
                    if old.kind(old.cells[load][0]) == "logic":
                        stack.append(load)
                    elif (load, load_pin) in self.point_of_pin:
                        keys.add(self.point_of_pin[load, load_pin])
        return keys, cells

    def coverage(self, open_points):
        """For each net of the patched netlist, the open points behind it, as a bit set."""
        old = self.old
        bits = {key: 1 << index for index, key in enumerate(sorted(open_points))}
        behind = defaultdict(int)
        for key, bit in bits.items():
            behind[self.sinks_old[key]] |= bit
        for name in reversed(self.patch.simulator.sequence):
            master, pins = old.cells[name]
            reach = 0
            for pin, net in pins.items():
                if old.is_output(master, pin):
                    reach |= behind.get(net, 0)
            if reach:
                for pin, net in pins.items():
                    if not old.is_output(master, pin):
                        behind[net] |= reach
        return behind

    def candidates(self, open_points, tried):
        """Candidates by the open points behind them for each cell of their new function, best first."""
        old, patch = self.old, self.patch
        behind = self.coverage(open_points)
        scored = []
        for net in sorted(behind):
            if net in self.ports or net.startswith("r2_") or net.startswith("1'b") or net not in old.driver:
                continue
            if old.driver[net][0] in patch.cells:
                continue
            value = patch.old_values.get(net)
            for other, inverse in self.changed.get(value, []):
                if (net, other, inverse) in tried:
                    continue
                cost = self.copy_cost(other) + inverse
                target = MASK ^ self.values.full[other] if inverse else self.values.full[other]
                joined = self.combine(net, target)
                if joined:
                    cost = min(cost, joined[0])
                if cost <= COPY_LIMIT:
                    reach = behind[net].bit_count()
                    scored.append([-reach / (cost + 1), cost, net, other, inverse])
        heapq.heapify(scored)
        return scored

    def simulate_trial(self, net, other, inverse, moving, cells):
        """Values of the points behind the moved loads with the new version's values on them."""
        old, patch = self.old, self.patch
        full = self.values.full
        trial = dict(patch.old_values)
        trial["r2_trial"] = MASK ^ full[other] if inverse else full[other]
        for load, pin in moving:
            old.cells[load][1][pin] = "r2_trial"
        position = patch.simulator.position
        patch.simulator.evaluate(trial, sorted(cells, key=lambda name: position.get(name, -1)))
        for load, pin in moving:
            old.cells[load][1][pin] = net
        result = {}
        moved = set(moving)

        def value_at(key):
            pin = point_pin(key, self.renamed)
            if pin is None:
                return trial.get(self.sinks_old[key])
            if pin in moved:
                return trial["r2_trial"]
            return trial.get(old.cells[pin[0]][1][pin[1]])
        return value_at

    def run(self, compared, protected, limit_trials=3000):
        old, patch, new = self.old, self.patch, self.new
        self.points()
        full = self.values.full
        open_points = {key for key in compared
                       if patch.old_values.get(self.sinks_old[key]) != full.get(self.sinks_new[key])}
        equal_points = set(protected) | (set(compared) - open_points)
        self.log(f"rectification: {len(open_points)} points open, {len(equal_points)} equal at the start; "
                 f"{len(self.tainted)} nets of the new netlist behind the new registers, "
                 f"{len({net for pairs in self.changed.values() for net, inverse in pairs})} changed by them")
        self.accepted = []
        self.rejected = defaultdict(int)
        tried = set()
        trials = 0
        # Lazy greedy: a candidate's key is its open points behind it per cell, an upper bound of what simulation then
        # finds it mends; it is tried when what it mends still leads the queue. Counterexamples of a failed proof
        # join the vectors, and the queue is made again on them.
        queue = None
        while open_points and trials < limit_trials:
            if self.values.refresh() or queue is None:
                self.index_changed()
                self.factors()
                queue = self.candidates(open_points, tried)
            if not queue:
                break
            key, cost, net, other, inverse = heapq.heappop(queue)
            if (other, inverse) not in self.changed.get(patch.old_values.get(net), []):
                continue
            evaluation = self.evaluate(net, other, inverse, open_points, equal_points)
            if evaluation is None:
                tried.add((net, other, inverse))
                continue
            actual = -len(evaluation["served"]) / (evaluation["cost"] + 1)
            if queue and actual > queue[0][0]:
                heapq.heappush(queue, [actual, evaluation["cost"], net, other, inverse])
                continue
            tried.add((net, other, inverse))
            trials += 1
            outcome = self.attempt(net, other, inverse, evaluation)
            if outcome == "accepted":
                mended = set(self.accepted[-1]["points"])
                open_points -= mended
                equal_points |= mended
                self.points()
                self.factors()
            elif outcome == "refuted":
                queue = None
        self.log(f"rectification: {len(self.accepted)} nets accepted after {trials} candidates; rejected: "
                 + ", ".join(f"{reason} {count}" for reason, count in sorted(self.rejected.items())))
        return open_points

    def evaluate(self, net, other, inverse, open_points, equal_points):
        """The loads to move and what simulation finds behind them, or None where simulation rejects the candidate."""
        old, patch = self.old, self.patch
        full = self.values.full
        loads = [(load, pin) for load, pin in old.loads.get(net, [])
                 if pin not in SCAN_PINS and (load, pin) not in patch.kept and load not in patch.cells]
        moving = [(load, pin) for load, pin in loads if self.reach_of([(load, pin)])[0] & open_points]
        if not moving:
            self.rejected["no open point behind"] += 1
            return None
        reach, cells = self.reach_of(moving)
        value_at = self.simulate_trial(net, other, inverse, moving, cells)
        served = {key for key in reach & open_points if value_at(key) == full.get(self.sinks_new[key])}
        broken = {key for key in reach & equal_points if value_at(key) != full.get(self.sinks_new[key])}
        if broken:
            self.rejected["simulation: an equal point differs"] += 1
            return None
        if not served:
            self.rejected["simulation: no open point mended"] += 1
            return None
        build = ("copy", self.copy_cost(other) + inverse)
        target = MASK ^ full[other] if inverse else full[other]
        joined = self.combine(net, target, pairs=build[1] > 2)
        if joined and joined[0] < build[1]:
            build = ("combine", joined[0]) + joined[1:]
        return {"loads": loads, "moving": moving, "reach": reach, "cells": cells, "served": served,
                "open": open_points, "equal": equal_points, "build": build, "cost": build[1]}

    def attempt(self, net, other, inverse, evaluation):
        """Make and prove one candidate: None when rejected without new vectors, 'accepted', or 'refuted' by a
        counterexample."""
        old, patch = self.old, self.patch
        loads, moving, reach, cells, served = (evaluation[key] for key in ("loads", "moving", "reach", "cells", "served"))
        open_points, equal_points = evaluation["open"], evaluation["equal"]
        mark = patch.checkpoint()
        made_before = len(self.made)
        build = evaluation["build"]
        if build[0] == "copy":
            copy = patch.net_for(other)
            if inverse:
                copy = patch.inverted(copy)
            how = f"a copy of {other}{' inverted' if inverse else ''}"
        else:
            gate, recipe = build[2:]
            factor_net = self.realize(recipe)
            copy = patch.fresh("n")
            patch.add_cell(patch.fresh("c"), GATES[gate], {"A": net, "B": factor_net, "Y": copy})
            how = f"{gate.upper()} with {self.describe(recipe)} (new version {other})"
        fresh = patch.added_since(mark)
        used = {value for name in fresh for pin, value in patch.cells[name][1].items()
                if not old.is_output(patch.cells[name][0], pin)}
        behind = {value for name in cells for pin, value in old.cells[name][1].items()
                  if old.is_output(old.cells[name][0], pin)}
        if copy in behind or used & behind:
            patch.rollback(mark)
            del self.made[made_before:]
            self.rejected["the new function reads a net behind the loads"] += 1
            return None
        for load, pin in moving:
            patch.move(load, pin, copy)
        old.index()
        proved, differ, undecided = self.prover(old, reach & (open_points | equal_points), "accept")
        lost = (reach & equal_points) - proved
        mended = (reach & open_points) & proved
        if lost or not mended:
            patch.rollback(mark)
            del self.made[made_before:]
            old.index()
            add_lanes(differ.values())
            reason = ("proof: undecided" if undecided and not differ else
                      "proof: an equal point differs" if lost else "proof: no open point mended")
            self.rejected[reason] += 1
            self.log(f"rejected {net} by {how}: simulation mended {len(served)} "
                     f"points, the proof {len(mended)}; {len(differ)} differ, {len(undecided)} undecided ({reason})")
            patch.simulate()
            return "refuted" if differ else None
        added = patch.added_since(mark)
        for load, pin in loads:
            if (load, pin) not in moving:
                patch.kept.add((load, pin))
        groups = defaultdict(int)
        for key in mended:
            groups[point_group(key)] += 1
        driver = old.driver[net][0]
        self.accepted.append({"net": net, "by": how, "inverse": inverse, "cells": added, "moved": moving,
                              "kept": len(loads) - len(moving), "points": sorted(mended)})
        self.log(f"accepted {net} ({old.cells[driver][0]} {driver}) by {how}: "
                 f"{len(added)} cells, {len(moving)} loads moved, {len(loads) - len(moving)} kept; proved "
                 f"{len(mended)} points: " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
        patch.simulate()
        return "accepted"


def build_patch(old, new, functions, constants, seed, differing, sinks_new, log, rectify, prover, probe=0):
    sinks_old = sinks_of(old)
    loaded_before = loaded_cells(old)
    renamed = {register_key(old.register_name(name)): name for name, (master, pins) in old.cells.items()
               if old.kind(master) == "flop"}
    patch = Patch(old, new, functions, seed, constants)
    new_registers = patch.new_registers
    values = Values(new, functions, constants, seed, new_registers)
    patch.new_values = values.full
    compared = [key for key in differing if key in sinks_old]
    protected = [key for key in sinks_new if key in sinks_old and key not in differing]
    tainted = taint_of(new, [name for name in new.cells if register_key(name) in new_registers])
    # The released netlist as it stands, for the reasons given for points left to copies.
    released = copy.copy(old)
    released.cells = {name: [master, dict(pins)] for name, (master, pins) in old.cells.items()}
    released.index()
    released_simulator = Simulator(released, functions)
    patch.simulate()
    if probe:
        probe_simulation(patch, old, new, sinks_new, compared, protected, values, tainted, prover, log, probe)
        sys.exit(0)
    left = set(compared)
    rectifier = None
    if rectify:
        rectifier = Rectifier(patch, old, new, sinks_new, values, tainted, prover, log, renamed)
        left = rectifier.run(compared, protected)
        patch.new_values = values.full
        patch.simulate()

    # COPIES
    # What is left, and the new registers, take copies of their cones down to nets that the patched netlist has. The
    # copies are proved at their points; a counterexample adds vectors and the copies are made again.
    for round in range(1, 6):
        released_values = released_simulator.run(seed, constants)
        mark = patch.checkpoint()
        copies = {}
        notes = []
        for key in sorted(differing):
            kind, name = key.split(":", 1)
            if kind == "D" and name in new_registers:
                if new_registers[name] not in patch.cells:
                    before = patch.checkpoint()
                    patch.register(new_registers[name])
                    copies[key] = patch.added_since(before)
                continue
            if key not in left:
                continue
            if patch.old_values.get(sinks_old[key]) == values.full.get(sinks_new[key]) and not rectify:
                continue
            instance, pin = sink_pin(old, key, renamed)
            through = values.zero.get(sinks_new[key]) == released_values.get(sinks_old[key])
            before = patch.checkpoint()
            patch.move(instance, pin, patch.net_for(sinks_new[key]))
            copies[key] = patch.added_since(before)
            reason = ("no accepted net mends it" if through else
                      "it differs with the new registers at 0, so no released net has its new version")
            notes.append(f"copy {key}: {len(copies[key])} cells "
                         f"({', '.join(sorted(patch.cells[name][0] for name in copies[key]))}); {reason}")
        if not rectify or not copies:
            break
        old.index()
        proved, differ, undecided = prover(old, set(copies), "copies")
        if (not differ and not undecided) or round == 5 or not differ:
            break
        log(f"copies {round}: {len(differ)} of {len(copies)} points differ, {len(undecided)} undecided; made again")
        patch.rollback(mark)
        old.index()
        add_lanes(differ.values())
        values.refresh()
        patch.new_values = values.full
        patch.simulate()
    for note in notes:
        log(note)
    patch.simulate()
    patch.sweep(loaded_before)
    patch.rectifier = rectifier
    patch.copies = copies
    return patch


def probe_simulation(patch, old, new, sinks_new, compared, protected, values, tainted, prover, log, limit):
    """Release 1.5's rectification option, which took a net on simulation alone, with each of its first choices put to
    the proof that the option now requires."""
    new_values = values.full
    sinks_old = sinks_of(old)
    points = compared + protected
    tried = set()
    choices = 0
    while choices < limit:
        open_points = [key for key in compared if patch.old_values.get(sinks_old[key]) != new_values.get(sinks_new[key])]
        coverage = defaultdict(int)
        for key in open_points:
            for net in cone_nets(old, [sinks_old[key]], lambda net: False):
                coverage[net] += 1
        candidates = sorted((net for net in coverage if net not in tried and not net.startswith("1'b")
                             and net in old.driver), key=lambda net: (-coverage[net], net))[:400]
        taken = False
        for target in candidates:
            tried.add(target)
            reach = fanout_nets_of(old, [target])
            position = patch.simulator.position
            cells = sorted({old.driver[net][0] for net in reach if net in old.driver and old.driver[net][0] in position},
                           key=position.get)
            behind = [key for key in points if sinks_old[key] in reach]
            settled = []
            for forced in (0, MASK):
                trial = dict(patch.old_values)
                trial[target] = forced
                patch.simulator.evaluate(trial, cells, overrides={target: forced})
                good = MASK
                for key in behind:
                    good &= MASK ^ (trial.get(sinks_old[key], 0) ^ new_values.get(sinks_new[key], 0))
                settled.append(good)
            care = settled[0] ^ settled[1]
            need = settled[1] & ~settled[0] & MASK
            if care.bit_count() < CARE_LEAST:
                continue
            options = []
            for net in tainted:
                value = new_values.get(net)
                if value is None or value in (0, MASK) or (value ^ need) & care:
                    continue
                size = len(cone_nets(new, [net], lambda other: (new_values.get(other) in patch.available
                                                                 or other in patch.copied or other.startswith("1'b"))))
                options.append((size, net))
            for size, net in sorted(options)[:8]:
                trial = dict(patch.old_values)
                trial[target] = new_values[net]
                patch.simulator.evaluate(trial, cells, overrides={target: new_values[net]})
                gained = False
                worse = False
                for key in behind:
                    want = new_values.get(sinks_new[key], 0)
                    was = MASK ^ (patch.old_values.get(sinks_old[key], 0) ^ want)
                    now = MASK ^ (trial.get(sinks_old[key], 0) ^ want)
                    if was & ~now:
                        worse = True
                        break
                    gained = gained or now != was
                if worse or not gained:
                    continue
                mark = patch.checkpoint()
                copy = patch.net_for(net)
                fresh = patch.added_since(mark)
                used = {value for name in fresh for pin, value in patch.cells[name][1].items()
                        if not old.is_output(patch.cells[name][0], pin)}
                if copy in reach or used & reach:
                    patch.rollback(mark)
                    old.index()
                    continue
                for load, pin in list(old.loads.get(target, [])):
                    patch.move(load, pin, copy)
                patch.simulate()
                equal_now = [key for key in behind
                             if patch.old_values.get(sinks_old[key]) == new_values.get(sinks_new[key])]
                proved, differ, undecided = prover(old, equal_now, "probe")
                choices += 1
                verdict = ("accepted by the proof" if not differ and not undecided else
                           f"rejected by the proof: {len(differ)} of the {len(equal_now)} points that simulation "
                           f"found equal differ, {len(undecided)} undecided")
                first = sorted(differ)[:3]
                log(f"probe {choices}: simulation took {target} driven by a copy of {net} ({size} cells behind it), "
                    f"{len(equal_now)} points equal on its vectors; {verdict}"
                    + (f"; first: {', '.join(first)}" if first else ""))
                taken = True
                break
            if taken:
                break
        if not taken:
            log(f"probe: simulation takes no further net after {choices} choices")
            return


def derive(old_path, rename, new, library, functions, constants, work, log, seed=1, ignored=(), rectify=False,
           probe=0):
    old = Netlist(old_path, new.top, library, rename)
    sinks_old = sinks_of(old)
    sinks_new = {key: net for key, net in sinks_of(new).items() if not any(key.startswith(i) for i in ignored)}
    common = [key for key in sinks_new if key in sinks_old]

    # The points that differ, all at once by proof; their counterexamples join the simulation's vectors.
    proved, differ, undecided = check_points(library, functions, old, new,
                                             [(sinks_old[key], sinks_new[key]) for key in common], constants, work,
                                             "compare")
    differing = {common[index] for index in differ} | {key for key in sinks_new if key not in sinks_old}
    log(f"compare: {len(proved)} of {len(common)} common points proved equal, {len(differ)} differ, "
        f"{len(undecided)} undecided; {len(sinks_new) - len(common)} points are new registers")
    if undecided:
        sys.exit(f"{len(undecided)} points undecided, first {common[undecided[0]]}")
    add_lanes(differ.values())
    prover = Prover(library, functions, new, sinks_new, constants, work)

    # The patch, made again with the counterexamples of each failed proof, until the patched netlist is proved equal.
    for attempt in range(1, 6):
        old = Netlist(old_path, new.top, library, rename)
        patch = build_patch(old, new, functions, constants, seed, differing, sinks_new, log, rectify, prover, probe)
        sinks_old = sinks_of(old)
        missing = sorted(key for key in sinks_new if key not in sinks_old)
        if missing:
            sys.exit(f"{len(missing)} points of the new netlist are not in the patched one, first {missing[0]}")
        keys = list(sinks_new)
        proved, differ, undecided = check_points(library, functions, old, new,
                                                 [(sinks_old[key], sinks_new[key]) for key in keys], constants, work,
                                                 f"patched{attempt}")
        registers = [name for name, (master, pins) in patch.cells.items() if SEQUENTIAL.match(master)]
        log(f"patch {attempt}: {len(patch.cells)} cells added ({len(registers)} registers), {len(patch.removed)} "
            f"removed, {len(patch.moves)} connections moved; {len(proved)} of {len(keys)} points proved equal, "
            f"{len(differ)} differ, {len(undecided)} undecided")
        if not differ and not undecided:
            return old, patch, differing
        log(f"patch {attempt}: differing points " + ", ".join(sorted(keys[index] for index in differ)[:10]))
        add_lanes(differ.values())
    sys.exit("the patched netlist was not proved equal in 5 attempts")


# PATCH FILE
def write_patch(path, patch, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        nets = sorted({net for master, pins in patch.cells.values() for net in pins.values() if net.startswith("r2_")})
        for net in nets:
            handle.write(f"net {net}\n")
        for name, (master, pins) in patch.cells.items():
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            handle.write(f"cell {name} {master} {connections}\n")
        for instance, pin, previous, net in patch.moves:
            handle.write(f"connect {instance} {pin} {previous} {net}\n")
        for name, master in patch.removed:
            handle.write(f"remove {name} {master}\n")


def read_patch(path):
    operations = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "cell":
            operations.append(("cell", words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
        else:
            operations.append(tuple(words))
    return operations


def apply_patch(netlist, operations):
    for operation in operations:
        if operation[0] == "cell":
            name, master, pins = operation[1:]
            if name in netlist.cells:
                sys.exit(f"cell {name} is already in the netlist")
            netlist.cells[name] = [master, dict(pins)]
        elif operation[0] == "connect":
            instance, pin, previous, net = operation[1:]
            present = netlist.cells[instance][1].get(pin)
            if present != previous:
                sys.exit(f"{instance}/{pin} is on {present}, not {previous}")
            netlist.cells[instance][1][pin] = net
        elif operation[0] == "remove":
            name, master = operation[1:]
            if netlist.cells.get(name, [None])[0] != master:
                sys.exit(f"no cell {name} of {master} to remove")
            del netlist.cells[name]
    netlist.index()


# VERILOG
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_verilog(netlist, path, top, port_widths):
    nets = set()
    for master, pins in netlist.cells.values():
        nets.update(pins.values())
    port_bits = set(netlist.inputs) | set(netlist.outputs)

    def port_net(net):
        return net if net in port_bits or net.startswith("1'b") else escaped(net)

    with open(path, "w") as handle:
        handle.write(f"module {top} (" + ", ".join(port_widths) + ");\n")
        for port, (direction, width) in port_widths.items():
            handle.write(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{port};\n")
        for net in sorted(nets):
            if net.startswith("1'b") or net in port_bits:
                continue
            handle.write(f"  wire {escaped(net)};\n")
        for name, (master, pins) in netlist.cells.items():
            groups = defaultdict(dict)
            for pin, net in pins.items():
                found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if found:
                    groups[found[1]][int(found[2])] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    bits = ", ".join(port_net(net[index]) for index in sorted(net, reverse=True))
                    connections.append(f".{pin}({{{bits}}})")
                else:
                    connections.append(f".{pin}({port_net(net)})")
            handle.write(f"  {master} {escaped(name)} (" + ", ".join(connections) + ");\n")
        handle.write("endmodule\n")




# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["derive", "apply"])
    parser.add_argument("--old", required=True, help="the netlist that the patch edits")
    parser.add_argument("--new", help="derive: the netlist whose function the patch gives")
    parser.add_argument("--rename", help="lines 'INSTANCE REGISTER' for registers of the old netlist named otherwise")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--top", default="saone_vpu")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", help="derive: folder for the proofs")
    parser.add_argument("--ignore", action="append", default=[], help="points of the new netlist left out")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="inputs held at a value")
    parser.add_argument("--out", help="apply: the patched netlist")
    parser.add_argument("--rectify", action="store_true",
                        help="derive: drive released nets by new functions where a proof accepts them")
    parser.add_argument("--log", help="derive: a file for the derivation's log")
    parser.add_argument("--probe-simulation", type=int, default=0, metavar="N",
                        help="derive: put the first N nets that simulation alone would take to the proof, and stop")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    renames = {}
    if arguments.rename:
        renames = dict(line.split() for line in open(arguments.rename) if line.strip())
    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old, arguments.top, library, renames)
    constants = {name: (MASK if value == "1" else 0) for name, value in (hold.split("=") for hold in arguments.hold)}

    if arguments.command == "apply":
        apply_patch(old, read_patch(arguments.patch))
        modules = read_modules(arguments.old)
        top = modules[arguments.top]
        widths = {port: (top["direction"][port], top["widths"].get(port)) for port in top["ports"]}
        write_verilog(old, arguments.out, arguments.top, widths)
        print(f"{arguments.out}: {len(old.cells)} cells")
        return

    new = Netlist(arguments.new, arguments.top, library)
    new.top = arguments.top
    functions = functions_of(library, {master for master, pins in old.cells.values()} |
                             {master for master, pins in new.cells.values()} | set(GATES.values()) |
                             {"INVx1_ASAP7_75t_R"})
    os.makedirs(arguments.work, exist_ok=True)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    old, patch, differing = derive(arguments.old, renames, new, library, functions, constants, arguments.work, log,
                                   ignored=arguments.ignore, rectify=arguments.rectify,
                                   probe=arguments.probe_simulation)
    log("proved: the patched netlist equals the new one at every point")

    registers = [name for name, (master, pins) in patch.cells.items() if SEQUENTIAL.match(master)]
    inputs_moved = sum(1 for instance, pin, previous, net in patch.moves
                       if pin == "D" and old.kind(old.cells[instance][0]) == "flop")
    accepted = patch.rectifier.accepted if patch.rectifier else []
    gates = sum(1 for entry in accepted if not entry["by"].startswith("a copy"))
    copied = sum(len(cells) for key, cells in patch.copies.items() if key.split(":", 1)[1] not in patch.new_registers)
    header = [
        "Generated by scripts/eco_patch.py from the netlists named below; make eco-patch-r2 writes it again.",
        f"old netlist: {os.path.relpath(arguments.old)}",
        f"new netlist: {os.path.relpath(arguments.new)}",
        f"points that differ: {len(differing)}",
        f"cells added: {len(patch.cells)} ({len(registers)} registers), cells removed: {len(patch.removed)}, "
        f"connections moved: {len(patch.moves)}, of them register inputs: {inputs_moved}",
        f"rectification nets: {len(accepted)} ({gates} by a gate with the released net, {len(accepted) - gates} by a "
        f"copy of the new version), {sum(len(entry['cells']) for entry in accepted)} cells",
        f"points left to cone copies: {sum(1 for key in patch.copies if key.split(':', 1)[1] not in patch.new_registers)}"
        f", {copied} cells",
    ] + [line for line in lines if line.startswith(("compare", "patch ", "proved", "rectification"))]
    if arguments.log:
        with open(arguments.log, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py with the patch beside it; make eco-patch-r2 writes it "
                         "again.\n")
            for line in lines:
                handle.write(line + "\n")
    write_patch(arguments.patch, patch, header)
    print(f"{arguments.patch}: {len(patch.cells)} cells added, {len(patch.removed)} removed, {len(patch.moves)} moved")


if __name__ == "__main__":
    main()

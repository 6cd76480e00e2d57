#!/usr/bin/env python3
"""A table of waves at each rising edge of a clock in a time window of a VCD file.

usage: scripts/wave_table.py VCD CLOCK FROM_NS TO_NS COLUMN...

COLUMN is LABEL=SIGNAL, with SIGNAL a full hierarchical name, optionally followed by a bit range [HI:LO] of the
vector as the file declares it. A column gives the value just before the edge, which is what an assertion clocked
there samples; with a trailing '@' on SIGNAL, the value at the end of the edge's time step (a derived clock's pulse,
a register's new value). Vectors are printed in hex, 'x' where any bit is unknown. A signal that the file does not
hold, a malformed line or an empty window is an error.
"""
import re
import sys


def fail(message):
    print(f"wave_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_header(stream):
    """Maps each full name to (code, width, msb, lsb) and returns the time unit in ns."""
    scopes = []
    signals = {}
    unit_ns = None
    pending = []
    for line in stream:
        pending.extend(line.split())
        if "$end" not in pending:
            continue
        words, pending = pending, []
        keyword = words[0]
        if keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and re.fullmatch(r"\[\d+(:\d+)?\]", words[5]):
                bounds = [int(v) for v in words[5][1:-1].split(":")]
                msb, lsb = bounds[0], bounds[-1]
            signals[".".join(scopes + [name])] = (code, width, msb, lsb)
        elif keyword == "$timescale":
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not match:
                fail(f"unread timescale {' '.join(words)}")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            unit_ns = int(match.group(1)) * scale
        elif keyword == "$enddefinitions":
            if unit_ns is None:
                fail("no timescale")
            return signals, unit_ns
    fail("no $enddefinitions")


def parse_column(text, signals):
    if "=" not in text:
        fail(f"column {text!r} is not LABEL=SIGNAL")
    label, spec = text.split("=", 1)
    after = spec.endswith("@")
    spec = spec.rstrip("@")
    match = re.fullmatch(r"(.*?)(?:\[(\d+):(\d+)\])?", spec)
    name, hi, lo = match.group(1), match.group(2), match.group(3)
    if name not in signals:
        fail(f"no signal {name}")
    code, width, msb, lsb = signals[name]
    if hi is None:
        hi, lo = msb, lsb
    hi, lo = int(hi), int(lo)
    if not (min(msb, lsb) <= lo <= hi <= max(msb, lsb)):
        fail(f"bits [{hi}:{lo}] outside {name}[{msb}:{lsb}]")
    return {"label": label, "code": code, "width": width, "lsb": min(msb, lsb), "hi": hi, "lo": lo, "after": after}


def show(bits, column):
    """bits is the value string as the file gives it, left-padded to the declared width."""
    width = column["width"]
    bits = bits.rjust(width, "0" if bits[0] == "1" else bits[0])
    chosen = bits[width - 1 - (column["hi"] - column["lsb"]): width - (column["lo"] - column["lsb"])]
    if len(chosen) == 1:
        return chosen
    if any(b not in "01" for b in chosen):
        return "x"
    return f"{int(chosen, 2):0{(len(chosen) + 3) // 4}x}"


def main(argv):
    if len(argv) < 6:
        fail("usage: scripts/wave_table.py VCD CLOCK FROM_NS TO_NS COLUMN...")
    path, clock, start, stop = argv[1], argv[2], float(argv[3]), float(argv[4])
    with open(path) as stream:
        signals, unit_ns = read_header(stream)
        if clock not in signals:
            fail(f"no clock {clock}")
        clock_code = signals[clock][0]
        columns = [parse_column(text, signals) for text in argv[5:]]
        codes = {signals[clock][0]} | {c["code"] for c in columns}
        value = {code: "x" for code in codes}
        rows = []
        time = 0
        before = dict(value)
        clock_rose = False

        def close_step():
            if clock_rose and start <= time * unit_ns <= stop:
                rows.append((time * unit_ns, [show(value[c["code"]] if c["after"] else before[c["code"]], c)
                                              for c in columns]))

        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                close_step()
                time = int(line[1:])
                if time * unit_ns > stop:
                    break
                before = dict(value)
                clock_rose = False
                continue
            if line[0] in "bBrR":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"line {number}: {line!r}")
                bits, code = parts
            elif line[0] in "01xXzZ":
                bits, code = line[0], line[1:]
            else:
                fail(f"line {number}: {line!r}")
            if code in codes:
                if code == clock_code and bits == "1" and before[code] != "1":
                    clock_rose = True
                value[code] = bits.lower()
        else:
            close_step()
    if not rows:
        fail(f"no rising edge of {clock} between {start} and {stop} ns")
    widths = [max(len(c["label"]), *(len(r[1][i]) for r in rows)) for i, c in enumerate(columns)]
    print("  ".join(["t_ns".rjust(9)] + [c["label"].rjust(w) for c, w in zip(columns, widths)]))
    for t, cells in rows:
        print("  ".join([f"{t:9.3f}"] + [cell.rjust(w) for cell, w in zip(cells, widths)]))


if __name__ == "__main__":
    main(sys.argv)

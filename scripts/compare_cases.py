#!/usr/bin/env python3
"""Compares the cases of layout revision 2 with the locked cases record by record, in order.

    compare_cases.py LOCKED_DIR PRODUCT_DIR [--new TEST ...] [--only TEST ...]

A record may differ from its locked twin only by a rule of revision 2:

    own ID        a read of the block's own ID gives layout revision 2 where the locked case has 1
    RMODE bit 2   RMODE reads back bit 2 as last written
    directed      a result, its flags, a flag read or a stored word that may follow from a command issued after a
                  write that set RMODE bit 2

Every other difference, and every record dropped or added, fails. A run without a locked twin must be named with
--new, and is listed.
"""
import argparse
import os
import re
import sys

# RECORD KINDS, as tb/saone_vpu_tb.sv reads them
K_CMD, K_CFG, K_CFGWAIT, K_RESET = 1, 3, 4, 5
K_MEMEXP, K_SETUP, K_TIEOFF, K_END = 8, 11, 17, 255
C_ALT = 1
A_NB = 2
OP_ADD, OP_DIV, OP_LOAD, OP_STORE, OP_GETM, OP_GETC = 0x01, 0x04, 0x08, 0x09, 0x12, 0x13
CFG_ID, CFG_RMODE, CFG_FLAGS = 0x000, 0x008, 0x00C
RULES = ("own ID", "RMODE bit 2", "directed")
FIELDS = (("kind", 8), ("opt", 8), ("x", 32), ("a", 64), ("b", 64), ("c", 64), ("d", 64), ("ef", 8), ("af", 8),
          ("n", 64))
SHOWN = 12

parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("locked")
parser.add_argument("product")
parser.add_argument("--new", action="append", default=[], help="a run that has no locked twin (repeatable)")
parser.add_argument("--only", action="append", help="compare this run alone (repeatable)")
args = parser.parse_args()


def read_case(path):
    seed = None
    records = []
    for line_number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("//"):
            found = re.search(r"seed (\d+)", text)
            if found and seed is None:
                seed = int(found[1])
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{96}", text):
            sys.exit(f"FAIL {path} line {line_number}: not a record")
        value = int(text, 16)
        record = {}
        shift = 384
        for name, width in FIELDS:
            shift -= width
            record[name] = (value >> shift) & ((1 << width) - 1)
        records.append(record)
    return seed, records


def describe(record):
    kind = record["kind"]
    if kind == K_CMD:
        return f"command op 0x{record['x'] >> 25:02x}"
    if kind == K_CFG:
        access = "write" if record["a"] & 1 else "read"
        return f"configuration {access} 0x{record['x'] & 0xFFFF:04x}"
    return f"kind {kind}"


def differing(locked, product):
    return [name for name, _ in FIELDS if locked[name] != product[name]]


class Stream:
    """What the case has done so far, as far as the rules need it."""

    def __init__(self, first):
        self.own = (first["b"] >> 24) & 15
        self.rmode_bit2 = 0
        self.directed = False
        self.clear_pending = False
        self.registers = set()
        self.words = set()
        self.flags = False

    def command_in_scope(self, record):
        op = record["x"] >> 25
        va = (record["x"] >> 15) & 31
        vb = (record["x"] >> 20) & 31
        if OP_ADD <= op <= OP_DIV:
            return self.directed or va in self.registers or vb in self.registers
        if op == OP_STORE:
            return self.directed or vb in self.registers
        if op == OP_LOAD:
            return bool(self.words)
        if op in (OP_GETM, OP_GETC):
            return va in self.registers
        return False

    def after_command(self, record, in_scope):
        op = record["x"] >> 25
        vd = (record["x"] >> 7) & 31
        if OP_ADD <= op <= OP_DIV or op == OP_LOAD:
            if in_scope:
                self.registers.add(vd)
            else:
                self.registers.discard(vd)
        if op == OP_STORE and in_scope:
            address = record["a"] & ((1 << 51) - 1)
            length = 17 + (record["b"] & 0x1FF) + ((record["b"] >> 16) & 31)
            self.words.update(range(address >> 7, ((address + length - 1) >> 7) + 1))
        if in_scope:
            self.flags = True

    def after_access(self, record):
        if record["x"] >> 12 & 15 != self.own or not record["a"] & 1:
            return
        offset = record["x"] & 0xFFF
        if offset == CFG_RMODE:
            self.rmode_bit2 = (record["b"] >> 2) & 1
            if self.rmode_bit2:
                self.directed = True
                self.clear_pending = False
            elif record["opt"] & A_NB:
                self.clear_pending = True
            else:
                self.directed = False
        elif offset == CFG_FLAGS and record["b"] & 31 == 31:
            self.flags = False

    # The last write has landed once the master starts the next access or waits for it.
    def access_done(self):
        if self.clear_pending:
            self.directed = False
            self.clear_pending = False


def rule_for(stream, locked, product, fields):
    kind = product["kind"]
    if kind == K_CMD:
        if stream.command_in_scope(product) and set(fields) <= {"opt", "c", "d", "ef", "af"}:
            if (locked["opt"] ^ product["opt"]) & ~C_ALT == 0:
                return "directed"
        return None
    if kind == K_CFG and fields == ["c"]:
        own = (product["x"] >> 12) & 15 == stream.own
        offset = product["x"] & 0xFFF
        write = product["a"] & 1
        if own and offset == CFG_ID and not write:
            old, new = locked["c"], product["c"]
            if old & ~0xF00 == new & ~0xF00 and (old >> 8) & 15 == 1 and (new >> 8) & 15 == 2:
                return "own ID"
        if own and offset == CFG_RMODE and locked["c"] ^ product["c"] == 4:
            bit2 = (product["b"] >> 2) & 1 if write else stream.rmode_bit2
            if (product["c"] >> 2) & 1 == bit2 == 1:
                return "RMODE bit 2"
        if own and offset == CFG_FLAGS and not write and stream.flags:
            return "directed"
        return None
    if kind == K_MEMEXP and set(fields) <= {"c", "d"} and product["a"] in stream.words:
        return "directed"
    return None


def compare(test, locked_path, product_path):
    locked_seed, locked = read_case(locked_path)
    product_seed, product = read_case(product_path)
    counts = dict.fromkeys(("same",) + RULES, 0)
    failures = []
    if locked_seed != product_seed:
        failures.append(f"seed {product_seed} where the locked case has {locked_seed}")
    if not locked or not product or product[0]["kind"] != K_SETUP:
        failures.append("no setup record first")
        return counts, failures, len(product)

    stream = Stream(product[0])
    for index in range(min(len(locked), len(product))):
        old, new = locked[index], product[index]
        fields = differing(old, new)
        if new["kind"] in (K_CFG, K_CFGWAIT, K_END):
            stream.access_done()
        in_scope = new["kind"] == K_CMD and stream.command_in_scope(new)
        if not fields:
            counts["same"] += 1
        else:
            rule = rule_for(stream, old, new, fields) if "kind" not in fields else None
            if rule:
                counts[rule] += 1
            else:
                shown = ", ".join(f"{name} 0x{new[name]:x} (locked 0x{old[name]:x})" for name in fields)
                message = f"record {index} ({describe(new)}): {shown}"

                # Past a dropped or added record every record differs, so the comparison stops there.
                if index + 1 < len(locked) and not differing(locked[index + 1], new):
                    failures.append(f"record {index} of the locked case ({describe(old)}) is missing")
                    break
                if index + 1 < len(product) and not differing(old, product[index + 1]):
                    failures.append(f"record {index} ({describe(new)}) is added")
                    break
                failures.append(message)

        # state after the record
        if new["kind"] == K_CMD:
            stream.after_command(new, in_scope)
        elif new["kind"] == K_CFG:
            stream.after_access(new)
        elif new["kind"] == K_RESET and new["a"] & 1 and new["b"] & 1:
            stream.rmode_bit2 = 0
            stream.directed = False
            stream.clear_pending = False
            stream.flags = False
        elif new["kind"] == K_TIEOFF:
            stream.own = new["a"] & 15

    if len(locked) != len(product):
        failures.append(f"{len(product)} records where the locked case has {len(locked)}")
    return counts, failures, len(product)


locked_tests = sorted(name[:-4] for name in os.listdir(args.locked) if name.endswith(".hex"))
product_tests = sorted(name[:-4] for name in os.listdir(args.product) if name.endswith(".hex"))
failed = False
if args.only:
    wanted = args.only
else:
    wanted = sorted(set(locked_tests) | set(product_tests) | set(args.new))
    for test in sorted(set(product_tests) - set(locked_tests) - set(args.new)):
        print(f"FAIL {test}: the product has this run, but the locked cases have no twin and it is not named new")
        failed = True

rows = []
for test in wanted:
    locked_path = os.path.join(args.locked, test + ".hex")
    product_path = os.path.join(args.product, test + ".hex")
    if not os.path.exists(product_path):
        print(f"FAIL {test}: no case in {args.product}")
        failed = True
        continue
    if not os.path.exists(locked_path):
        if test not in args.new:
            continue
        _, records = read_case(product_path)
        rows.append((test, len(records), None, []))
        continue
    counts, failures, total = compare(test, locked_path, product_path)
    rows.append((test, total, counts, failures))
    for message in failures[:SHOWN]:
        print(f"FAIL {test}: {message}")
    if len(failures) > SHOWN:
        print(f"FAIL {test}: {len(failures) - SHOWN} more differences")
    failed |= bool(failures)

print(f"{'case':<12}{'records':>9}{'same':>9}{'own ID':>9}{'RMODE b2':>10}{'directed':>10}{'failed':>8}")
for test, total, counts, failures in rows:
    if counts is None:
        print(f"{test:<12}{total:>9}   new run, no locked twin")
        continue
    print(f"{test:<12}{total:>9}{counts['same']:>9}{counts['own ID']:>9}{counts['RMODE bit 2']:>10}"
          f"{counts['directed']:>10}{len(failures):>8}")
print("FAIL case comparison" if failed else "PASS case comparison")
sys.exit(1 if failed else 0)

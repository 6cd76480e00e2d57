#!/usr/bin/env python3
import argparse
import sys


def read_registers(path):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            rows[fields[0]] = fields[1:]
    return rows


parser = argparse.ArgumentParser()
parser.add_argument('released', nargs='?', default='build/resynth/reports/synth_registers.tsv')
parser.add_argument('patched', nargs='?', default='build/r2/synth/reports/synth_registers.tsv')
args = parser.parse_args()

released = read_registers(args.released)
patched = read_registers(args.patched)

# Every released register keeps its instance, output pin, polarity and clock.
missing = [source for source in released if source not in patched]
changed = [source for source in released if source in patched and patched[source] != released[source]]
added = [source for source in patched if source not in released]

for source in missing:
    print(f'missing  {source}  {released[source][1]}')
for source in changed:
    print(f'changed  {source}  {" ".join(released[source])}  ->  {" ".join(patched[source])}')
for source in added:
    fate, instance, _pin, _polarity, detail = patched[source]
    print(f'new      {instance if fate == "kept" else source}  {fate}  {detail}')

kept = sum(1 for row in released.values() if row[0] == 'kept')
new_kept = sum(1 for source in added if patched[source][0] == 'kept')
print(f'{len(released)} released registers ({kept} kept): {len(missing)} missing, {len(changed)} changed; '
      f'{len(added)} new ({new_kept} kept)')
sys.exit(1 if missing or changed else 0)

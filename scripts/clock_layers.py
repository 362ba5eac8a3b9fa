#!/usr/bin/env python3
"""Routed length by layer of the clock nets above the register leaves, from a DEF."""
import collections
import re
import sys

SEGMENT = re.compile(r'(?:\+ ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+) \) \( (\S+) (\S+) \)')

lengths = collections.defaultdict(float)
units = 1000.0
in_nets = False
clock = False
leaf = False
with open(sys.argv[1]) as handle:
    for line in handle:
        text = line.strip()
        if text.startswith('UNITS DISTANCE MICRONS'):
            units = float(text.split()[3])
        if text.startswith('NETS '):
            in_nets = True
            continue
        if text.startswith('END NETS'):
            break
        if not in_nets:
            continue
        if text.startswith('- '):
            clock = False
            leaf = False
        if 'USE CLOCK' in text:
            clock = True
        if re.search(r'\( \S+ CLK \)', text):
            leaf = True
        match = SEGMENT.match(text)
        if match and clock and not leaf:
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == '*' else int(x2)
            y2 = y1 if y2 == '*' else int(y2)
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units

total = sum(lengths.values())
upper = lengths['M6'] + lengths['M7']
print(' '.join(f'{layer} {length:.0f} um' for layer, length in sorted(lengths.items())))
print(f'total {total:.0f} um, M6 and M7 {100 * upper / max(total, 1):.0f}%')

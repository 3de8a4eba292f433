#!/usr/bin/env python3
import re
import sys

limit = 32.0
flavours = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}


def fail(message):
    print(f'vt_mix: FAIL {message}')
    sys.exit(1)


if len(sys.argv) != 2:
    raise SystemExit('usage: vt_mix.py NETLIST')
netlist = sys.argv[1]

# instances by cell
cells = {}
spares = {}
modules = 0
try:
    with open(netlist) as handle:
        for line in handle:
            if re.match(r'\s*module\s', line):
                modules += 1
                continue
            instance = re.match(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(', line)
            if instance and instance.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
                # spare cells are counted apart (the plan, section Spare cells)
                if instance.group(2).lstrip('\\').startswith('spare_'):
                    spares[instance.group(1)] = spares.get(instance.group(1), 0) + 1
                    continue
                cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1
except OSError as error:
    fail(f'netlist not read: {error}')
if modules != 1:
    fail(f'{netlist} holds {modules} modules, a flat netlist has one')

# by flavour
# Taps, fill and decap have no logic and macros have no flavour, so neither is counted.
counts = {name: 0 for name in flavours.values()}
excluded = {}
for cell, count in cells.items():
    kit_cell = re.fullmatch(r'(\w+)_ASAP7_75t_(R|L|SL)', cell)
    if kit_cell and re.match(r'(TAPCELL|FILLER|DECAP)', kit_cell.group(1)):
        excluded['taps, fill and decap'] = excluded.get('taps, fill and decap', 0) + count
    elif kit_cell:
        counts[flavours[kit_cell.group(2)]] += count
    else:
        excluded[f'macro {cell}'] = excluded.get(f'macro {cell}', 0) + count
total = sum(counts.values())
if total == 0:
    fail(f'no standard cells found in {netlist}')

for name, count in counts.items():
    print(f'vt_mix: {name:4s} {count:7d} cells {100.0 * count / total:6.2f}%')
if spares:
    excluded['spare cells'] = sum(spares.values())
print(f'vt_mix: total {total} standard cells; not counted: '
      + (', '.join(f'{name} {count}' for name, count in sorted(excluded.items())) or 'nothing'))
if spares:
    print('vt_mix: spare cells ' + ', '.join(f'{cell} {count}' for cell, count in sorted(spares.items())))
share = 100.0 * counts['SLVT'] / total
if share > limit:
    fail(f'SLVT {share:.2f}% of cells, over the limit of {limit:.0f}%, in {netlist}')
print(f'vt_mix: PASS SLVT {share:.2f}% of cells, limit {limit:.0f}%, in {netlist}')

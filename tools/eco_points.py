#!/usr/bin/env python3
"""Compare points that an eqcheck report lists as differing, added to the ECO's list of changed pins.

A pin found a first time is patched as changed. A pin that still differs is then copied whole. Each
point's counterexample, the register states and port values that it reads, joins the patch's patterns.
"""

import json
import os
import sys

PIN_OF_POINT = {'data': 'D', 'input': 'ENA'}

report = json.load(open(sys.argv[1]))
levels = json.load(open(sys.argv[2])) if os.path.exists(sys.argv[2]) else {}
points = [entry['golden'] for entry in report.get('diagnosis', {}).get('failing', [])]
points += [entry['golden'] for entry in report.get('comparison', {}).get('differences', [])]
raised = 0
for key in sorted({f'{name}/{PIN_OF_POINT.get(kind, kind)}' for name, kind in (p.rsplit(':', 1) for p in points)}):
    if levels.get(key, 0) < 2:
        levels[key] = levels.get(key, 0) + 1
        raised += 1
json.dump(levels, open(sys.argv[2], 'w'), indent=1, sort_keys=True)

witnesses = json.load(open(sys.argv[3])) if os.path.exists(sys.argv[3]) else []
for entry in report.get('diagnosis', {}).get('failing', []):
    registers = {name[:-2]: level for name, level in entry.get('leaves', {}).items() if name.endswith(':q')}
    ports = {name: level for name, level in entry.get('leaves', {}).items() if ':' not in name and name[0] != '$'}
    witnesses.append({'point': entry['golden'], 'registers': registers, 'ports': ports})
json.dump(witnesses, open(sys.argv[3], 'w'))
print(f'eco_points: {raised} pins raised, {sum(1 for v in levels.values() if v == 1)} changed and '
      f'{sum(1 for v in levels.values() if v == 2)} copied whole in {sys.argv[2]}, '
      f'{len(witnesses)} counterexamples in {sys.argv[3]}')

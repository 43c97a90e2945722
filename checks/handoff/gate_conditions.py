"""Write run-time copies of the kit's sequential Liberty files for one corner,
in which the clock gates' output arcs have no condition.

The ICG cells' falling arcs from CLK to GCLK carry 'when' conditions on ENA and
SE. With SE held at 1 by case analysis, as in shift mode, the timer then passes
no clock through the gate, and every register behind it is left unclocked. The
arcs' tables are kept; only their 'when' and 'sdf_cond' lines are dropped, so
that each arc applies whatever the enables are. The copies are written to the
build folder and never committed.
"""
import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument('--libraries', required=True, help="the kit's NLDM Liberty folder")
parser.add_argument('--corner', required=True, type=str.upper, choices=('SS', 'TT', 'FF'))
parser.add_argument('--group', default='SEQ', help='the library group to copy (SEQ)')
parser.add_argument('--output', required=True, help='folder of the copies')
arguments = parser.parse_args()


def fail(message):
    sys.exit(f'GATE-FAIL: {message}')


def drop_conditions(text):
    """Drop 'when' and 'sdf_cond' inside the timing groups of a pin's text,
    and keep those of its power groups."""
    kept = []
    count = 0
    depth = 0
    timing_depth = None
    for line in text.splitlines(keepends=True):
        if timing_depth is None and re.match(r'[ \t]*timing \(\) \{', line):
            timing_depth = depth
        if timing_depth is not None and re.match(r'[ \t]*(when|sdf_cond) : ', line):
            count += 1
        else:
            kept.append(line)
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    return ''.join(kept), count


pattern = f'{arguments.libraries}/asap7sc7p5t_{arguments.group}_*VT_{arguments.corner}_nldm_*.lib*'
paths = sorted(path for path in glob.glob(pattern) if '_SRAM_' not in path)
if not paths:
    fail(f'no Liberty file matches {pattern}')
os.makedirs(arguments.output, exist_ok=True)
for path in paths:
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    cells = re.split(r'(?m)^(?=[ \t]*cell \()', text)
    gates = 0
    dropped = 0
    for index, cell in enumerate(cells):
        if not re.match(r'[ \t]*cell \(ICG', cell):
            continue
        gates += 1
        # The gate's output pin runs from its 'pin (GCLK)' line to the next
        # pin, or to the end of the cell.
        start = cell.find('pin (GCLK)')
        if start < 0:
            fail(f'{os.path.basename(path)}: {cell.split(")")[0].strip()}) has no GCLK pin')
        end = cell.find('pin (', start + 1)
        end = len(cell) if end < 0 else end
        output, count = drop_conditions(cell[start:end])
        if count == 0:
            fail(f'{os.path.basename(path)}: {cell.split(")")[0].strip()}) has no condition on GCLK')
        dropped += count
        cells[index] = cell[:start] + output + cell[end:]
    if gates == 0:
        fail(f'{os.path.basename(path)} holds no ICG cell')
    name = os.path.basename(path)
    name = name[:-3] if name.endswith('.gz') else name
    with open(os.path.join(arguments.output, name), 'w') as handle:
        handle.write(''.join(cells))
    print(f'gate conditions: {name}: {gates} clock gates, {dropped} condition lines dropped from GCLK')

import argparse
import csv
import sys


def read_table(path):
    rows = []
    seconds = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].startswith('# seconds '):
        sys.exit(f'flat_summary: {path} ends before its session did')
    seconds = float(lines[-1].split()[2])
    for row in csv.DictReader([line for line in lines if not line.startswith('#')], delimiter='\t'):
        row['slack_ps'] = float(row['slack_ps'])
        rows.append(row)
    if not rows:
        sys.exit(f'flat_summary: {path} holds no path')
    return rows, seconds


def worst(rows, line, kind, check):
    found = [row['slack_ps'] for row in rows if row['kind'] == kind and row['check'] == check
             and (line is None or row['line'] == line)]
    if not found:
        sys.exit(f'flat_summary: no {check} {kind} row for {line}')
    return min(found)


parser = argparse.ArgumentParser(description='Tables of flat timing against the block alone and its sign-off.')
parser.add_argument('--folder', required=True, help='folder of pair_CORNER.tsv and block_CORNER.tsv')
parser.add_argument('--mode', required=True, choices=('func', 'shift'), help='the mode the folder was timed in')
parser.add_argument('--signoff', nargs='+', required=True, help='CORNER:SETUP:HOLD in ps, inside the block')
parser.add_argument('--output', required=True)
arguments = parser.parse_args()

lines = [f'mode: {arguments.mode}']
# The sign-off's figures given are its worst paths between the block's own
# registers and macros, so they are set against the paths inside each block.
# "all" is the worst of the three kinds, port paths included, for reference.
lines.append(f"{'corner':6} {'check':5} {'line':8} {'inside':>7} {'alone':>7} {'vs alone':>8} "
             f"{'from ports':>10} {'to ports':>8} {'all':>7} {'sign-off':>8} {'vs sign-off':>11}")
times = []
for item in arguments.signoff:
    corner, setup, hold = item.split(':')
    signoff = {'setup': float(setup), 'hold': float(hold)}
    pair, pair_seconds = read_table(f'{arguments.folder}/pair_{corner}.tsv')
    block, block_seconds = read_table(f'{arguments.folder}/block_{corner}.tsv')
    times.append(f'{corner.upper()} {pair_seconds:.0f} s flat, {block_seconds:.0f} s alone')
    alone = {check: worst(block, None, 'inside', check) for check in ('setup', 'hold')}
    for check in ('setup', 'hold'):
        for line in sorted({row['line'] for row in pair}):
            inside = worst(pair, line, 'inside', check)
            inputs = worst(pair, line, 'from_ports', check)
            outputs = worst(pair, line, 'to_ports', check)
            every = min(inside, inputs, outputs)
            lines.append(f"{corner.upper():6} {check:5} {line:8} {inside:7.1f} {alone[check]:7.1f} "
                         f"{inside - alone[check]:+8.1f} {inputs:10.1f} {outputs:8.1f} {every:7.1f} "
                         f"{signoff[check]:8.1f} {inside - signoff[check]:+11.1f}")
lines.append('session time: ' + '; '.join(times))
text = '\n'.join(lines) + '\n'
with open(arguments.output, 'w') as handle:
    handle.write(text)
print(text, end='')

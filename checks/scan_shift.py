#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and check
that it comes out after the chain's length, inverted by its parity."""

import pathlib
import re
import sys

import design_files
import simulation

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
import layout_settings  # noqa: E402

CHAINS = 16
EXTRA_CYCLES = 128            # compared bits per chain
BENCH = pathlib.Path(__file__).with_name("scan_shift_tb.sv")


class CheckError(Exception):
    pass


def read_chains(path):
    chains = {}
    columns = False
    for number, line in enumerate(design_files.read_text(path).splitlines(), 1):
        if line.startswith("#"):
            columns |= line.split()[1:3] == ["chain", "length"]
            continue
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, length = int(fields[0]), int(fields[1])
        if chain >= CHAINS or chain in chains or length == 0:
            raise CheckError(f"{path}:{number}: bad chain {chain} of length {length}")
        chains[chain] = (length, design_files.plain(fields[2]), design_files.plain(fields[3]))
    if not columns:
        raise CheckError(f"{path}: no column line (# chain length first_flop last_flop)")
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise CheckError(f"{path}: chains {missing} missing")
    return chains


def read_spare_prefix(paths):
    try:
        prefix = layout_settings.require(layout_settings.read(paths), ["spare_prefix"], paths)["spare_prefix"]
    except layout_settings.SettingsError as error:
        raise CheckError(str(error)) from None
    if not re.fullmatch(r"[A-Za-z_]\w*", prefix):
        raise CheckError(f"spare_prefix '{prefix}' is no plain name")
    return prefix


def check_flops(chains, netlist, spare_prefix):
    instances = design_files.netlist_instances(netlist)
    flops = {name for name, master in instances.items()
             if master.startswith("SDF") and not name.startswith(spare_prefix)}
    in_chains = sum(length for length, _, _ in chains.values())
    if in_chains != len(flops):
        raise CheckError(f"{in_chains} flops in the chains, {len(flops)} scan flops in {netlist}")
    for chain, (_, first, last) in sorted(chains.items()):
        for name in (first, last):
            if name not in flops:
                raise CheckError(f"chain {chain}: {name} is no scan flop of {netlist}")
    return len(flops)


def read_shifts(log, cycles):
    rows = []
    ended = False
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["shift", "end"]:
            ended = int(fields[2]) == cycles
        elif fields[:1] == ["shift"]:
            if len(fields) != 4 or not fields[1].isdigit() or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
                raise CheckError(f"cannot parse the bench's line '{line}'")
            if int(fields[1]) != len(rows):
                raise CheckError(f"the bench skipped to cycle {fields[1]}")
            rows.append((fields[2], fields[3]))
    if not ended or len(rows) != cycles:
        raise CheckError(f"the bench printed {len(rows)} of {cycles} cycles and no end line")
    return rows


def bit(word, chain):
    return word[CHAINS - 1 - chain]


def judge(chain, length, rows):
    """Mismatches against the expected stream, and what the output looks like."""
    inverted = length % 2
    start = length - 1
    wrong = 0
    for cycle in range(start, len(rows)):
        sent = bit(rows[cycle - start][0], chain)
        seen = bit(rows[cycle][1], chain)
        if seen != str(int(sent) ^ inverted):
            wrong += 1
    if not wrong:
        return 0, ""

    # what the chain does instead
    known = [cycle for cycle in range(len(rows)) if bit(rows[cycle][1], chain) in "01"]
    if not known:
        return wrong, "output never known"
    for delay in range(0, known[0] + 1):
        for flip in (0, 1):
            if all(bit(rows[cycle][1], chain) == str(int(bit(rows[cycle - delay][0], chain)) ^ flip)
                   for cycle in known if cycle >= delay):
                return wrong, f"output follows scan_in[{chain}] after {delay + 1} cycles, {'inverted' if flip else 'not inverted'}"
    return wrong, f"output known from cycle {known[0]} but follows no delay of scan_in[{chain}]"


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain lengths written by the layout's scan script")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings (Tcl), the common file then the level's own, for the spare prefix")
    parser.add_argument("--models", nargs="+", required=True, help="cell models")
    parser.add_argument("--memories", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = check_flops(chains, args.netlist, read_spare_prefix(args.settings))
    cycles = max(length for length, _, _ in chains.values()) + EXTRA_CYCLES

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = simulation.netlist_copy(args.netlist, work)
    code, log = simulation.run(args.simulator, [*args.models, *args.memories, netlist, BENCH],
                               "scan_shift_tb", [f"+cycles={cycles}"], work, args.timeout)
    if code:
        raise CheckError(f"the simulator ended with exit code {code} (log {work}/simulation.log)")
    rows = read_shifts(log, cycles)

    print(f"scan shift: {args.netlist}, {flops} flops, {cycles} cycles")
    print(f"{'chain':>5}  {'length':>6}  {'inverted':8}  {'bits':>4}  result")
    failed = []
    for chain, (length, _, _) in sorted(chains.items()):
        wrong, behaviour = judge(chain, length, rows)
        compared = cycles - length + 1
        result = "ok" if not wrong else f"{wrong} wrong, {behaviour}"
        print(f"{chain:>5}  {length:>6}  {'yes' if length % 2 else 'no':8}  {compared:>4}  {result}")
        if wrong:
            failed.append(f"chain {chain} ({behaviour})")
    if failed:
        raise CheckError(f"{len(failed)} of {CHAINS} chains fail: {'; '.join(failed)}")
    print(f"scan shift: all {CHAINS} chains pass")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, design_files.FormatError, simulation.SimulationError) as error:
        sys.exit(f"scan shift: {error}")

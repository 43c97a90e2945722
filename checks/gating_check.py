#!/usr/bin/env python3
"""Run the locked bench on the gated RTL beside a reference copy with its idle
gates forced open, over the design file's runs, then the bench of the gates
in reset, idle and shift mode."""

import json
import pathlib
import re
import shlex
import sys

import design_files
import simulation
import sram_accesses

LOCKSTEP = pathlib.Path(__file__).with_name("gating_tb.sv")
SCAN = pathlib.Path(__file__).with_name("gating_scan_tb.sv")
COMPARED = re.compile(r"^gating: (\d+) cycles compared, (\d+) mismatches, (\d+) SRAM edges without chip enable, "
                      r"(\d+) SRAM cycles with chip enable and no edge$", re.M)
GATES = re.compile(r"^gating: (\d+) gate edges due open, (\d+) shut, (\d+) passed outside the rule$", re.M)
DIRECTED = re.compile(r"^gating: (\d+) FINISH ends checked, (\d+) memory reads checked \((\d+) refused or dropped\), "
                      r"(\d+) twiddle pairs checked$", re.M)
VERDICT = re.compile(r"^GATING (PASS|FAIL)\b(.*)$", re.M)
EVIDENCE = re.compile(r"^(GATING (MISMATCH|FAILURE|STRAY EDGE|MISSED EDGE|UNKNOWN EDGE|GATE SHUT|GATE OPEN)|FAIL \[edge).*$",
                      re.M)
ENABLES = re.compile(r"^gating enables: (\S+) (\d+) enabled, (\d+) written$", re.M)
ENABLED_SRAMS = re.compile(r"^gating enables: (\d+) SRAMs$", re.M)
ENABLE_LINE = re.compile(r"^gating enables: .*$", re.M)
SCAN_WINDOW = re.compile(r"^gating scan: .*$", re.M)
SCAN_VERDICT = re.compile(r"^GATING SCAN (PASS|FAIL)\b.*$", re.M)
SCAN_FAILURE = re.compile(r"^GATING SCAN FAIL .*$", re.M)
TOTALS = ("cycles", "mismatches", "stray", "missed", "due", "shut", "extra", "finishes", "reads", "refused", "pairs")


class CheckError(Exception):
    pass


def design_runs(path):
    try:
        design = json.loads(design_files.read_text(path))
        runs = design["bench"]["plusargs"]
        period = float(design["clocks"][0]["period_ns"])
    except (json.JSONDecodeError, KeyError, IndexError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: no bench runs or clock period ({error})") from None
    if not runs or not all(isinstance(run, str) and run.strip() for run in runs):
        raise CheckError(f"{path}: the bench's run list is empty or not a list of strings")
    return runs, period


def folder_name(plusargs):
    return re.sub(r"[^a-z0-9]+", "_", plusargs.lower()).strip("_")


def enable_counts(log):
    """Chip enable and write enable cycles of each SRAM in a run's log."""
    lines = ENABLE_LINE.findall(log)
    found = {}
    for line in lines:
        match = ENABLES.match(line)
        if match:
            name = match.group(1)
            if name in found:
                raise CheckError(f"SRAM {name} appears twice in the enable counts")
            found[name] = (int(match.group(2)), int(match.group(3)))
        elif not ENABLED_SRAMS.match(line):
            raise CheckError(f"unparsed enable count line: {line}")
    totals = ENABLED_SRAMS.findall(log)
    if len(totals) != 1:
        raise CheckError("the run printed no enable counts")
    if int(totals[0]) != len(found):
        raise CheckError(f"the run printed enable counts of {len(found)} SRAMs, not {totals[0]}")
    return found


def count_problems(found, expected):
    """Lines naming every SRAM whose counts differ from the rules'."""
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name} has figures in the rules but the run printed no counts for it")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} has counts in the run but no figures in the rules")
    for name in expected:
        if name not in found:
            continue
        for index, what in enumerate(("chip enable", "write enable")):
            value, figure = found[name][index], expected[name][index]
            if value != figure:
                problems.append(f"{name} {what} high in {value:,} cycles, {figure:,} by the rules "
                                f"({value - figure:+,})")
    return problems


def lockstep(args, plusargs, work):
    """Counts of one run, or a CheckError that names its first problem."""
    run_args = [*shlex.split(plusargs), *args.plusargs, f"+period_ns={args.period:g}"]
    code, log = simulation.run(args.simulator, args.sources + [LOCKSTEP], "gating_tb", run_args, work,
                               args.timeout, cwd=pathlib.Path.cwd())
    evidence = [match.group(0) for match in EVIDENCE.finditer(log)][:args.show]
    where = f"(log {work}/simulation.log)"

    # ENABLE COUNTS
    # Compared on every run, failing or not, so that a run which fails for
    # another reason still shows a count that the rules do not give.
    differences = []
    events = None
    try:
        found = enable_counts(log)
        expected, events = sram_accesses.expected_counts(log, args.lanes, args.figures)
        differences = count_problems(found, expected)
    except CheckError as error:
        differences.append(str(error))
    except sram_accesses.RuleError as error:
        differences.append(f"the rules do not give this run's counts: {error}")

    verdicts = VERDICT.findall(log)
    compared = COMPARED.findall(log)
    gates = GATES.findall(log)
    directed = DIRECTED.findall(log)
    if len(verdicts) != 1 or len(compared) != 1 or len(gates) != 1 or len(directed) != 1:
        problem = "the run ended without the gating summary"
    elif verdicts[0][0] != "PASS":
        problem = verdicts[0][1].split(": ", 1)[-1]
    elif code:
        problem = f"the simulator ended with exit code {code}"
    elif "BENCH PASS" not in log.splitlines():
        problem = "the locked bench did not pass"
    else:
        counts = dict(zip(TOTALS, (int(value) for value in compared[0] + gates[0] + directed[0])))
        if not counts["cycles"]:
            problem = "no cycle was compared"
        elif differences:
            more = f" (and {len(differences) - 1} more)" if len(differences) > 1 else ""
            problem = f"enable counts: {differences[0]}{more}"
            differences = differences[1:]
        else:
            return counts, events
    lines = [f"{plusargs} failed: {problem} {where}"]
    if events is not None:
        lines.append(f"  events: {events.summary()}")
    lines += [f"  {line}" for line in [*evidence, *differences][:args.show]]
    raise CheckError("\n".join(lines))


def scan(args, work):
    code, log = simulation.run(args.simulator, args.sources + [SCAN], "gating_scan_tb", [], work, args.timeout)
    for line in SCAN_WINDOW.findall(log) + SCAN_FAILURE.findall(log)[:args.show]:
        print(line)
    verdicts = SCAN_VERDICT.findall(log)
    failures = SCAN_FAILURE.findall(log)
    if verdicts != ["PASS"] or code:
        detail = failures[0] if failures else f"exit code {code}, no verdict"
        raise CheckError(f"the scan bench failed: {detail} (log {work}/simulation.log)")


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="design file whose bench runs are taken")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL, models and the locked bench")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lanes", type=int, required=True, choices=(2, 4))
    parser.add_argument("--figures", default=str(sram_accesses.FIGURES), help="table of the SRAM access figures")
    parser.add_argument("--figure", action="append", default=[], help="EVENT:SRAM:ENABLED:WRITTEN in place of "
                        "the table's figure, at both lane counts")
    parser.add_argument("--runs", nargs="+", help="these runs in place of the design file's")
    parser.add_argument("--plusargs", nargs="*", default=[], help="added to every lockstep run")
    parser.add_argument("--no-scan", action="store_true", help="leave out the scan bench")
    parser.add_argument("--show", type=int, default=8, help="lines of a failing run to print")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    design_plusargs, args.period = design_runs(args.design)
    runs = args.runs or design_plusargs
    work = pathlib.Path(args.work)
    args.figures = sram_accesses.read_figures(args.figures, args.figure)
    totals = dict.fromkeys(TOTALS, 0)
    failed = []
    for plusargs in runs:
        try:
            counts, events = lockstep(args, plusargs, work / folder_name(plusargs))
        except CheckError as error:
            print(f"gating: {error}")
            failed.append(plusargs)
            continue
        for name in TOTALS:
            totals[name] += counts[name]
        print(f"gating: {plusargs} passed, {counts['cycles']:,} cycles compared, {counts['finishes']} FINISH ends, "
              f"{counts['reads']} memory reads, {counts['pairs']} twiddle pairs, enable counts as the rules give for "
              f"{events.summary()}")

    problems = []
    runs_text = f"{len(runs)} run{'' if len(runs) == 1 else 's'}"
    if failed:
        problems.append(f"{len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")
    else:
        print(f"gating: {args.level}, {runs_text}, {totals['cycles']:,} cycles compared, "
              f"{totals['mismatches']} mismatches, {totals['stray']} SRAM edges without chip enable, "
              f"{totals['missed']} SRAM cycles with chip enable and no edge")
        print(f"gating: {args.level}, {totals['due']:,} gate edges due open, {totals['shut']} shut, {totals['extra']} "
              f"passed outside the rule")
        print(f"gating: {args.level}, {totals['finishes']} FINISH ends, {totals['reads']:,} memory reads, "
              f"{totals['pairs']:,} twiddle pairs checked")
        print(f"gating: {args.level}, enable counts of every SRAM in {runs_text} as the rules of "
              f"{args.figures.path} give")
        if not args.runs:
            for name, what in (("finishes", "FINISH end"), ("reads", "memory read"), ("pairs", "twiddle pair")):
                if not totals[name]:
                    problems.append(f"no {what} was checked in any run")
    if not args.no_scan:
        try:
            scan(args, work / "scan")
        except CheckError as error:
            print(f"gating: {error}")
            problems.append(str(error))
    if problems:
        raise CheckError(f"{args.level}: {'; '.join(problems)}")
    print(f"gating: {args.level} PASS")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, simulation.SimulationError, sram_accesses.RuleError) as error:
        sys.exit(f"gating: {error}")

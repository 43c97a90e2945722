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
SCAN_WINDOW = re.compile(r"^gating scan: .*$", re.M)
SCAN_VERDICT = re.compile(r"^GATING SCAN (PASS|FAIL)\b.*$", re.M)
SCAN_FAILURE = re.compile(r"^GATING SCAN FAIL .*$", re.M)
TOTALS = ("cycles", "mismatches", "stray", "missed", "due", "shut", "extra", "finishes", "reads", "refused", "pairs")


class CheckError(Exception):
    pass


def design_runs(path):
    try:
        runs = json.loads(design_files.read_text(path))["bench"]["plusargs"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no bench runs ({error})") from None
    if not runs or not all(isinstance(run, str) and run.strip() for run in runs):
        raise CheckError(f"{path}: the bench's run list is empty or not a list of strings")
    return runs


def folder_name(plusargs):
    return re.sub(r"[^a-z0-9]+", "_", plusargs.lower()).strip("_")


def lockstep(args, plusargs, work):
    """Counts of one run, or a CheckError that names its first problem."""
    run_args = [*shlex.split(plusargs), *args.plusargs]
    code, log = simulation.run(args.simulator, args.sources + [LOCKSTEP], "gating_tb", run_args, work,
                               args.timeout, cwd=pathlib.Path.cwd())
    evidence = [match.group(0) for match in EVIDENCE.finditer(log)][:args.show]
    where = f"(log {work}/simulation.log)"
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
        else:
            return counts
    raise CheckError("\n".join([f"{plusargs} failed: {problem} {where}", *(f"  {line}" for line in evidence)]))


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
    parser.add_argument("--runs", nargs="+", help="these runs in place of the design file's")
    parser.add_argument("--plusargs", nargs="*", default=[], help="added to every lockstep run")
    parser.add_argument("--no-scan", action="store_true", help="leave out the scan bench")
    parser.add_argument("--show", type=int, default=8, help="lines of a failing run to print")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    runs = args.runs or design_runs(args.design)
    work = pathlib.Path(args.work)
    totals = dict.fromkeys(TOTALS, 0)
    failed = []
    for plusargs in runs:
        try:
            counts = lockstep(args, plusargs, work / folder_name(plusargs))
        except CheckError as error:
            print(f"gating: {error}")
            failed.append(plusargs)
            continue
        for name in TOTALS:
            totals[name] += counts[name]
        print(f"gating: {plusargs} passed, {counts['cycles']:,} cycles compared, {counts['finishes']} FINISH ends, "
              f"{counts['reads']} memory reads, {counts['pairs']} twiddle pairs")

    problems = []
    if failed:
        problems.append(f"{len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")
    else:
        print(f"gating: {args.level}, {len(runs)} runs, {totals['cycles']:,} cycles compared, "
              f"{totals['mismatches']} mismatches, {totals['stray']} SRAM edges without chip enable, "
              f"{totals['missed']} SRAM cycles with chip enable and no edge")
        print(f"gating: {args.level}, {totals['due']:,} gate edges due open, {totals['shut']} shut, {totals['extra']} "
              f"passed outside the rule")
        print(f"gating: {args.level}, {totals['finishes']} FINISH ends, {totals['reads']:,} memory reads, "
              f"{totals['pairs']:,} twiddle pairs checked")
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
    except (CheckError, simulation.SimulationError) as error:
        sys.exit(f"gating: {error}")

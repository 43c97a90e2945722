#!/usr/bin/env python3
"""Run the four-state reset bench on the RTL or a netlist and fail on any
control output or register that is unknown after the reset."""

import pathlib
import re
import sys

import design_files
import simulation

BENCH = pathlib.Path(__file__).with_name("reset_tb.sv")
SUMMARY = re.compile(r"^reset: (\d+) checks, (\d+) failed$", re.M)
FAILURE = re.compile(r"^reset: FAIL (.*) at cycle (\d+)$", re.M)


class CheckError(Exception):
    pass


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files, or cell and SRAM models")
    parser.add_argument("--netlist", help="a netlist to run in place of the RTL")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = list(args.sources)
    if args.netlist:
        sources.append(simulation.netlist_copy(args.netlist, work))
    design = args.netlist or "RTL"

    code, log = simulation.run(args.simulator, [*sources, BENCH], "reset_tb", [], work, args.timeout)
    if code:
        raise CheckError(f"the simulator ended with exit code {code} (log {work}/simulation.log)")
    summary = SUMMARY.findall(log)
    if len(summary) != 1:
        raise CheckError(f"the bench printed no summary (log {work}/simulation.log)")
    checks, failed = (int(value) for value in summary[0])
    if not checks:
        raise CheckError("the bench made no checks")

    first = {}
    for what, cycle in FAILURE.findall(log):
        first.setdefault(what, int(cycle))
    print(f"reset: {design}, {checks} checks, {failed} failed")
    for what, cycle in first.items():
        print(f"  {what} (first at cycle {cycle})")
    if failed:
        raise CheckError(f"{failed} of {checks} checks fail on {design}: {', '.join(first) or 'see the log'}")
    print("reset: every control output and register is known after the reset")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, simulation.SimulationError) as error:
        sys.exit(f"reset: {error}")

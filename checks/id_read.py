#!/usr/bin/env python3
"""Read the ID register of a netlist in the simulator and compare it with the
value that its metal revision gives."""

import pathlib
import re
import sys

import design_files
import simulation

BENCH = pathlib.Path(__file__).with_name("id_read_tb.sv")
ANSWER = re.compile(r"^id read: ([0-9a-fA-Fxz]{8}) ([01xz]{2})$", re.M)


class CheckError(Exception):
    pass


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--expected", required=True, help="ID value, in hexadecimal")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        expected = int(args.expected.replace("_", ""), 16)
    except ValueError:
        raise CheckError(f"--expected {args.expected} is not a hexadecimal number") from None
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = simulation.netlist_copy(args.netlist, work)
    code, log = simulation.run(args.simulator, [*args.sources, netlist, BENCH], "id_read_tb", [], work,
                               args.timeout)
    if code:
        raise CheckError(f"the simulator ended with exit code {code} (log {work}/simulation.log)")
    if "id read: no answer" in log:
        raise CheckError(f"{args.netlist} gave no read answer (log {work}/simulation.log)")
    answers = ANSWER.findall(log)
    if len(answers) != 1:
        raise CheckError(f"the bench printed {len(answers)} answers, not one (log {work}/simulation.log)")
    value, response = answers[0]
    if response != "00":
        raise CheckError(f"{args.netlist} answered with RRESP {response}, not OKAY")
    read = f"0x{value[:4].upper()}_{value[4:].upper()}"
    wanted = f"0x{expected >> 16:04X}_{expected & 0xFFFF:04X}"
    if value.lower() != f"{expected:08x}":
        raise CheckError(f"{args.netlist} reads ID {read}, not {wanted}")
    print(f"id read: {args.netlist} reads ID {read}, metal revision {(expected >> 8) & 0xFF}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, simulation.SimulationError) as error:
        sys.exit(f"id read: {error}")

#!/usr/bin/env python3
"""Write a netlist copy in which the first flop of one scan chain takes its
SI from the next chain's scan_in, for the scan check to fail on."""

import re
import sys

import design_files
import scan_shift


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = scan_shift.read_chains(args.chains)
    first = chains[args.chain][1]
    text = design_files.read_text(args.netlist)
    escaped = re.escape(first) if re.fullmatch(r"[A-Za-z_]\w*", first) else re.escape("\\" + first) + r"(?=\s)"
    statement = re.search(rf"^\s*SDF\w+\s+{escaped}\s*\(.*?;", text, re.M | re.S)
    if not statement:
        sys.exit(f"break chain: no scan flop {first} in {args.netlist}")
    other = (args.chain + 1) % scan_shift.CHAINS
    rewired, count = re.subn(r"\.SI\([^()]*(\([^()]*\))?[^()]*\)", f".SI(scan_in[{other}])", statement.group(0))
    if count != 1 or rewired == statement.group(0):
        sys.exit(f"break chain: cannot rewire the SI of {first}")
    with open(args.output, "w") as output:
        output.write(text[:statement.start()] + rewired + text[statement.end():])
    print(f"break chain: {first} (chain {args.chain}) now shifts from scan_in[{other}]")


if __name__ == "__main__":
    try:
        main()
    except (scan_shift.CheckError, design_files.FormatError) as error:
        sys.exit(f"break chain: {error}")

#!/usr/bin/env python3
"""Pins that the metal revision's tie cells drive in the layout's input
netlist, one "bit instance pin" line each. The layout may split a tie net
with tie cells of its own, so the stage finds a bit's loads by these pins."""

import argparse
import re
import sys

from netlist_difference import InputError, read_netlist

TIE_NET = re.compile(r"^\\?u_register_file\.u_metal_revision\.(?:high|low)\[([0-7])\]$")
TIE_CELL = re.compile(r"^u_register_file\.u_metal_revision\.u_(?:high|low)_[0-7]$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        cells = read_netlist(args.netlist, args.top)
    except (InputError, OSError, ValueError) as error:
        print(f"revision pins: {error}")
        return 1

    lines = []
    for name, (master, connections) in sorted(cells.items()):
        if TIE_CELL.match(name):
            continue
        for pin, net in sorted(connections.items()):
            match = TIE_NET.match(net)
            if match:
                lines.append(f"{match.group(1)} {name} {pin}")
    bits = {line.split()[0] for line in lines}
    if len(bits) != 8:
        print(f"revision pins: {args.netlist} has loads on the tie nets of {len(bits)} bits, not 8")
        return 1
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"revision pins: {len(lines)} pins on the tie nets of 8 bits in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

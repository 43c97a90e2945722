#!/usr/bin/env python3
"""Current that each top-metal strap of a rail carries into the block, from
sign-off's static IR current table: the current through the vias between
the strap's layer and the one below, summed by strap."""

import argparse
import csv
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class TableError(Exception):
    pass


def strap_currents(path, top, below, gap):
    """Current in amperes by strap, a strap being the top-layer nodes whose x
    lie within gap um of each other."""
    by_x = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                raise TableError(f"{path}: not an IR current table")
            for number, row in enumerate(rows, 2):
                try:
                    layers = (row[0], row[3])
                    x = float(row[1]) if row[0] == top else float(row[4])
                    current = abs(float(row[6]))
                except (IndexError, ValueError):
                    raise TableError(f"{path}:{number}: cannot parse line") from None
                if sorted(layers) == sorted((top, below)):
                    by_x[x] = by_x.get(x, 0.0) + current
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    if not by_x:
        raise TableError(f"{path}: no via between {top} and {below}")
    straps = []
    for x in sorted(by_x):
        if straps and x - straps[-1][1] <= gap:
            straps[-1][1] = x
            straps[-1][2] += by_x[x]
        else:
            straps.append([x, x, by_x[x]])
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="NET.current.csv of sign-off's ir check")
    parser.add_argument("--top", default="M9")
    parser.add_argument("--below", default="M8")
    parser.add_argument("--gap", type=float, default=2.0, help="um between nodes of one strap")
    options = parser.parse_args()
    try:
        for path in options.tables:
            straps = strap_currents(path, options.top, options.below, options.gap)
            currents = [current * 1e3 for _, _, current in straps]
            print(f"{path}: {len(straps)} straps, {sum(currents):.2f} mA in all, "
                  f"{min(currents):.2f} to {max(currents):.2f} mA a strap, mean {sum(currents) / len(currents):.2f} mA")
            for low, high, current in straps:
                print(f"  x {low:8.2f} to {high:8.2f} um  {current * 1e3:7.3f} mA")
    except TableError as error:
        print(f"strap current: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

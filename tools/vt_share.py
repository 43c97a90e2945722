#!/usr/bin/env python3
"""Count the standard cells of a netlist by threshold voltage."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\\?\S+\s*\(", re.M)
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-pct", type=float, required=True, help="largest share of SLVT cells allowed")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        counts = collections.Counter(NAMES[flavor] for _, flavor in CELL.findall(source.read()))
    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_share: no standard cells in {args.netlist}")

    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor:5} {counts[flavor]:8} {100 * counts[flavor] / total:6.1f}%")
    share = 100 * counts["SLVT"] / total
    if share > args.max_pct:
        sys.exit(f"vt_share: SLVT is {share:.1f}% of {total} cells, above {args.max_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or netlist, without
fill, decap and tap cells."""

import collections
import sys

import design_files

NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--max-pct", type=float, default=35.0)
    parser.add_argument("design", help="a DEF or a netlist")
    args = parser.parse_args()

    counts = collections.Counter()
    for master in design_files.instances(args.design).values():
        if design_files.is_standard_cell(master):
            counts[NAMES[design_files.FLAVOR.search(master).group(1)]] += 1
    total = sum(counts.values())
    if not total:
        raise design_files.FormatError(f"{args.design}: no standard cells")

    print(f"threshold voltages: {args.design}, {total} standard cells")
    for flavor in NAMES.values():
        print(f"  {flavor:5} {counts[flavor]:8} {100 * counts[flavor] / total:6.1f}%")
    share = 100 * counts["SLVT"] / total
    if share > args.max_pct:
        sys.exit(f"slvt share: {share:.1f}% of {total} cells are SLVT, above {args.max_pct:g}%")
    print(f"slvt share: {share:.1f}%, at most {args.max_pct:g}%")


if __name__ == "__main__":
    try:
        main()
    except design_files.FormatError as error:
        sys.exit(f"slvt share: {error}")

#!/usr/bin/env python3
"""Sum a cell report by module into standard cells and area for each unit below the top."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^=== (.+?) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")


def base(name):
    return re.split(r"\$|__", name)[0]


def read_report(path, macros):
    own = {}
    children = collections.defaultdict(list)
    module = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                if module == "design hierarchy":
                    module = None
                else:
                    own[module] = [0, 0.0, 0]
                continue
            if module is None:
                continue
            found = CELL.match(line)
            if found and found.group(3) != "cells":
                count, area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
                if cell in macros:
                    own[module][2] += count
                else:
                    own[module][0] += count
                    own[module][1] += area
                continue
            found = SUBMODULE.match(line)
            if found:
                children[module].append((int(found.group(1)), found.group(2)))
    return own, children


def total(module, own, children):
    cells, area, macros = own[module]
    for count, child in children.get(module, []):
        child_cells, child_area, child_macros = total(child, own, children)
        cells += count * child_cells
        area += count * child_area
        macros += count * child_macros
    return cells, area, macros


def show(module, own, children, depth):
    """Print each kind of child once, with its copies summed."""
    kinds = collections.OrderedDict()
    for count, child in sorted(children.get(module, []), key=lambda item: base(item[1])):
        kinds.setdefault(base(child), []).append((count, child))
    for name, variants in kinds.items():
        copies = sum(count for count, _ in variants)
        sums = [total(child, own, children) for _, child in variants]
        cells = sum(count * figures[0] for (count, _), figures in zip(variants, sums))
        area = sum(count * figures[1] for (count, _), figures in zip(variants, sums))
        macros = sum(count * figures[2] for (count, _), figures in zip(variants, sums))
        label = "  " * depth + name
        print(f"{label:32} {copies:6} {cells:8} {area:10.1f} {macros:6}")
        if depth < 2:
            show(variants[0][1], own, children, depth + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro's cell name; repeat for more")
    parser.add_argument("report")
    args = parser.parse_args()

    own, children = read_report(args.report, set(args.macro))
    if args.top not in own:
        sys.exit(f"cells_by_unit: no module {args.top} in {args.report}")

    print(f"{'unit':32} {'copies':>6} {'cells':>8} {'area_um2':>10} {'macros':>6}")
    cells, area, macros = own[args.top]
    print(f"{args.top + ' (own logic)':32} {1:6} {cells:8} {area:10.1f} {macros:6}")
    show(args.top, own, children, 1)
    cells, area, macros = total(args.top, own, children)
    print(f"{'total':32} {'':6} {cells:8} {area:10.1f} {macros:6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Area of the buffers that hold repair added after the clock tree, against
a share of the standard-cell area."""

import collections
import re
import sys

import design_files

BUFFER = re.compile(r"^(BUF|HB)")
DELAY = re.compile(r"^HB")
HOLD_NAME = re.compile(r"^(hold\d+|scan_hold_(ss|tt|ff)_\d+)$")  # repair's and the hold ECO's own
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

# Names that the tree builder and the other repairs give their cells
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|clkgate|cts|delaybuf|port_pad_)")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|input|output|gate_clone)\d")
# the flow's own, for an input's buffer that a repair took away
PORT_NAME = re.compile(r"_port_buffer_again\d*$")


def prefix(name):
    return re.sub(r"[\d_]+$", "", name) or name


def classify(name, master, clocked):
    if name in clocked or CLOCK_NAME.match(name):
        return "clock tree"
    if not BUFFER.match(master):
        return "other cell"
    if HOLD_NAME.match(name) or DELAY.match(master):
        return "hold"
    if REPAIR_NAME.match(name):
        return "timing repair"
    if PORT_NAME.search(name):
        return "port buffer"
    return None


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--before", required=True, help="the placed DEF or netlist, before the tree")
    parser.add_argument("--after", required=True, help="a DEF after the tree")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--max-pct", type=float, default=10.0)
    args = parser.parse_args()

    before = design_files.instances(args.before)
    after = design_files.def_components(args.after)
    clocked = design_files.def_clock_instances(args.after)
    macros = design_files.lef_macros(args.lef)
    missing = sorted({master for master in after.values() if master not in macros})
    if missing:
        raise design_files.FormatError(f"{args.after}: masters with no LEF: {', '.join(missing[:5])}")
    if not clocked:
        raise design_files.FormatError(f"{args.after}: no net is marked USE CLOCK, so there is no clock tree")

    # STANDARD CELLS
    standard = [master for master in after.values() if macros[master][0] in STANDARD_CLASSES]
    standard_area = sum(macros[master][1] for master in standard)
    if not standard:
        raise design_files.FormatError(f"{args.after}: no standard cells")

    # NEW CELLS
    kinds = collections.Counter()
    kind_area = collections.Counter()
    hold_masters = collections.Counter()
    unknown = collections.Counter()
    for name, master in after.items():
        if name in before or macros[master][0] not in STANDARD_CLASSES:
            continue
        kind = classify(name, master, clocked)
        if kind is None:
            unknown[prefix(name)] += 1
            continue
        kinds[kind] += 1
        kind_area[kind] += macros[master][1]
        if kind == "hold":
            hold_masters[master] += 1
    if unknown:
        listed = ", ".join(f"{name}* ({count})" for name, count in unknown.most_common(5))
        raise design_files.FormatError(f"new buffers named by no known step: {listed}")

    print(f"hold area: {args.after} against {args.before}")
    print(f"  {'standard cells':17} {len(standard):8} {standard_area:11.2f} um2")
    for kind in ("hold", "clock tree", "timing repair", "other cell"):
        print(f"  new {kind:13} {kinds[kind]:8} {kind_area[kind]:11.2f} um2")
    for master, count in hold_masters.most_common():
        print(f"    {master:24} {count:6}")
    share = 100 * kind_area["hold"] / standard_area
    if share > args.max_pct:
        sys.exit(f"hold area: hold buffers are {share:.2f}% of the standard-cell area, above {args.max_pct:g}%")
    print(f"hold area: {share:.2f}% of the standard-cell area, at most {args.max_pct:g}%")


if __name__ == "__main__":
    try:
        main()
    except design_files.FormatError as error:
        sys.exit(f"hold area: {error}")

#!/usr/bin/env python3
"""Cells and pin connections that differ between two flat netlists of one
layout, matched by instance name."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = ("input", "output", "inout", "wire", "assign")


class InputError(Exception):
    pass


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise InputError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]
    cells = {}
    for number, statement in enumerate(body.split(";")):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(DECLARATION):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: statement {number} not read: {statement[:80]}")
        master, name, pins = match.groups()
        connections = dict(CONNECTION.findall(pins))
        if not connections and pins.strip():
            raise InputError(f"{path}: cell {name} has pins that were not read")
        cells[name.lstrip("\\").strip()] = (master, connections)
    if not cells:
        raise InputError(f"{path}: no cells in {top}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        before = read_netlist(args.before, args.top)
        after = read_netlist(args.after, args.top)
    except (InputError, OSError, ValueError) as error:
        print(f"netlist difference: {error}")
        return 1

    lines = [f"removed {before[name][0]} {name}" for name in sorted(set(before) - set(after))]
    lines += [f"added {after[name][0]} {name}" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        master_before, pins_before = before[name]
        master_after, pins_after = after[name]
        if master_before != master_after:
            lines.append(f"resized {name}: {master_before} -> {master_after}")
        for pin in sorted(set(pins_before) | set(pins_after)):
            if pins_before.get(pin) != pins_after.get(pin):
                lines.append(f"reconnected {name}/{pin}: {pins_before.get(pin, '-')} -> {pins_after.get(pin, '-')}")

    print(f"cells: {len(before)} before, {len(after)} after")
    print("\n".join(lines))
    print(f"netlist difference: {len(lines)} cells or pins differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst setup and hold slack of the hold flop's paths, by kind of path, and
its clock arrival against its neighbours, before and after the ECO."""
import argparse
import pathlib
import re
import sys

KINDS = (
    ("into D from rst_n", "into", r"^rst_n$", r"/D$"),
    ("into D from request", "into", r"request", r"/D$"),
    ("into D from core_reset", "into", r"core_reset", r"/D$"),
    ("into D from phase", "into", r"u_clock_divider\.phase", r"/D$"),
    ("into D from itself", "into", r"bus_hold", r"/D$"),
    ("into SI", "into", r".", r"/SI$"),
    ("out to READY", "out", r".", r"^s_axi_\w+ready$"),
    ("out to core_reset", "out", r".", r"core_reset.*/D$"),
    ("out to the slave", "out", r".", r"^u_axi_lite_slave\..*/D$"),
    ("out to the next SI", "out", r".", r"/SI$"),
)


def read(path):
    arrivals, rows = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 4:
            arrivals[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] in ("into", "out") and len(fields) == 5:
            rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
        else:
            raise ValueError(f"{path}:{number}: line not read")
    if len(arrivals) != 4 or not rows:
        raise ValueError(f"{path}: arrivals or paths missing")
    return arrivals, rows


def worst(rows, direction, delay, start, end):
    slacks = [row[4] for row in rows if row[0] == direction and row[1] == delay
              and re.search(start, row[2]) and re.search(end, row[3])]
    return min(slacks) if slacks else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the start's tables")
    parser.add_argument("--after", required=True, help="folder of the ECO's tables")
    parser.add_argument("--tables", nargs="+", required=True, help="names such as paths_func_ff.tsv")
    args = parser.parse_args()
    misses = 0
    for name in args.tables:
        try:
            before_arrivals, before = read(pathlib.Path(args.before) / name)
            after_arrivals, after = read(pathlib.Path(args.after) / name)
        except (OSError, ValueError) as error:
            print(f"eco1 paths: {error}")
            return 1
        print(f"== {name}")
        print(f"{'flop':40} {'clock before':>14} {'ps':>7} {'clock after':>14} {'ps':>7}")
        for flop in before_arrivals:
            clock_before, before_ps = before_arrivals[flop]
            clock_after, after_ps = after_arrivals.get(flop, ("-", float("nan")))
            print(f"{flop:40} {clock_before:>14} {before_ps:7.1f} {clock_after:>14} {after_ps:7.1f}")
        print(f"{'path':24} {'setup before':>13} {'after':>7} {'hold before':>12} {'after':>7}")
        for label, direction, start, end in KINDS:
            values = [worst(rows, direction, delay, start, end) for rows in (before, after) for delay in ("max", "min")]
            if values[1] is None and values[3] is None:
                continue
            text = ["-" if value is None else f"{value:.1f}" for value in values]
            print(f"{label:24} {text[0]:>13} {text[2]:>7} {text[1]:>12} {text[3]:>7}")
            if values[3] is None and values[1] is not None:
                print(f"MISS: {label} has no hold path after the ECO")
                misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst hold slack by endpoint group, mode and corner, from the sign-off
run's timing tables. The bus group is the slave's registers, which are the
bus clock's sinks in functional mode."""

import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GROUPS = ("sram", "lane", "bus", "register", "scan", "output")


class TableError(Exception):
    pass


def group_of(endpoint):
    if "/" not in endpoint:
        return "output"
    cell, pin = endpoint.rsplit("/", 1)
    if cell.endswith(".u_ram"):
        return "sram"
    if pin == "SI":
        return "scan"
    if pin != "D":
        return None
    if cell.startswith("u_axi_lite_slave."):
        return "bus"
    if cell.startswith("u_transform.g_lane["):
        return "lane"
    return "register"


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            if len(fields) < 6:
                raise TableError(f"{path}:{number}: cannot parse slack line")
            slacks.append((float(fields[4]), fields[5]))
    if not slacks:
        raise TableError(f"{path}: no hold slack")
    worst = {}
    for slack, endpoint in slacks:
        group = group_of(endpoint)
        if group and (group not in worst or slack < worst[group][0]):
            worst[group] = (slack, endpoint)
    missing = [group for group in GROUPS if group not in worst]
    if missing:
        raise TableError(f"{path}: no endpoint in {', '.join(missing)}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=pathlib.Path, help="the sign-off run's output folder")
    parser.add_argument("--min-ps", type=float, default=10.0, help="hold slack that every group must reach")
    args = parser.parse_args()

    misses = 0
    print(f"{'mode':6} {'corner':6} " + " ".join(f"{group:>9}" for group in GROUPS))
    worst_lines = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                worst = read_table(args.signoff_out / "timing" / mode / corner / "sta.tsv")
                print(f"{mode:6} {corner:6} " + " ".join(f"{1000 * worst[group][0]:9.1f}" for group in GROUPS))
                for group in GROUPS:
                    slack, endpoint = worst[group]
                    if 1000 * slack < args.min_ps:
                        misses += 1
                        worst_lines.append(f"MISS: {mode} {corner} {group} {1000 * slack:.1f} ps at {endpoint}")
    except (TableError, ValueError, OSError) as error:
        print(f"hold groups: {error}")
        return 1
    print("\n".join(worst_lines))
    print(f"hold groups: {misses} groups under {args.min_ps:g} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst hold slack by endpoint group, mode and corner, from the sign-off
run's timing tables. The bus group is the registers that the layout's clock
sink table puts on the bus clock."""

import argparse
import csv
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GROUPS = ("sram", "lane", "bus", "register", "scan", "output")
BUS_CLOCK = "axi_clk"


class TableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_sinks(path):
    """Register clock pin to clock, from flow/clock_sinks.tcl's table."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not rows or "pin" not in rows[0] or "clock" not in rows[0]:
        raise TableError(f"{path}: no pin and clock columns")
    clocks = {}
    for number, row in enumerate(rows, 2):
        if not row["pin"] or "/" not in row["pin"] or not row["clock"]:
            raise TableError(f"{path}:{number}: cannot parse sink line")
        clocks[plain(row["pin"])] = row["clock"]
    return clocks


def group_of(endpoint, bus_registers):
    if "/" not in endpoint:
        return "output"
    cell, pin = endpoint.rsplit("/", 1)
    if cell.endswith(".u_ram"):
        return "sram"
    if pin == "SI":
        return "scan"
    if pin != "D":
        return None
    if cell in bus_registers:
        return "bus"
    if cell.startswith("u_transform.g_lane["):
        return "lane"
    return "register"


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    slacks = []
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            if len(fields) < 6:
                raise TableError(f"{path}:{number}: cannot parse slack line")
            slacks.append((float(fields[4]), fields[5]))
        elif fields[0] == "sink":
            if len(fields) < 3:
                raise TableError(f"{path}:{number}: cannot parse sink line")
            sinks[fields[2]] = fields[1]
    if not slacks:
        raise TableError(f"{path}: no hold slack")
    return slacks, sinks


# Where the run has the bus clock, its sinks must agree with the table, or the
# table is of another layout. The run lists registers only, not SRAM pins.
def compare_sinks(path, table, run):
    differ = {pin for pin, clock in run.items() if table.get(pin) != clock}
    differ |= {pin for pin, clock in table.items() if clock == BUS_CLOCK and run.get(pin) != BUS_CLOCK}
    differ = sorted(differ)
    if differ:
        pin = differ[0]
        raise TableError(f"{path}: sinks on another clock than in the sink table: {len(differ)}, first {pin} "
                         f"({run.get(pin, 'absent')} in the run, {table.get(pin, 'absent')} in the table)")


def worst_by_group(path, slacks, bus_registers, stopped=()):
    """The groups in stopped may have no endpoint: their clocks do not run
    in the mode."""
    worst = {}
    for slack, endpoint in slacks:
        group = group_of(endpoint, bus_registers)
        if group and (group not in worst or slack < worst[group][0]):
            worst[group] = (slack, endpoint)
    missing = [group for group in GROUPS if group not in worst and group not in stopped]
    if missing:
        raise TableError(f"{path}: no endpoint in {', '.join(missing)}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=pathlib.Path, help="the sign-off run's output folder")
    parser.add_argument("--sinks", type=pathlib.Path, required=True,
                        help="the clock sink table of the same layout (flow/clock_sinks.tcl)")
    parser.add_argument("--min-ps", type=float, default=10.0, help="hold slack that every group must reach")
    args = parser.parse_args()

    misses = 0
    worst_lines = []
    notes = []
    try:
        sink_clocks = read_sinks(args.sinks)
        bus_pins = sorted(pin for pin, clock in sink_clocks.items() if clock == BUS_CLOCK)
        if not bus_pins:
            raise TableError(f"{args.sinks}: no sink of {BUS_CLOCK}")
        bus_registers = {pin.rsplit("/", 1)[0] for pin in bus_pins}
        notes.append(f"bus: D pins of the {len(bus_registers)} registers on {BUS_CLOCK} in {args.sinks}")
        print(f"{'mode':6} {'corner':6} " + " ".join(f"{group:>9}" for group in GROUPS))
        for mode in MODES:
            for corner in CORNERS:
                path = args.signoff_out / "timing" / mode / corner / "sta.tsv"
                slacks, run_sinks = read_table(path)
                if not run_sinks:
                    raise TableError(f"{path}: no clock sinks")
                if BUS_CLOCK in run_sinks.values():
                    compare_sinks(path, sink_clocks, run_sinks)
                elif corner == CORNERS[0]:
                    # Without the bus clock (shift mode opens every gate) the
                    # group keeps the same registers, so their hold is still shown.
                    clocks = sorted({run_sinks.get(pin, "absent") for pin in bus_pins})
                    notes.append(f"{mode}: the run has no {BUS_CLOCK}; the bus group is the same registers, "
                                 f"clocked there by {', '.join(clocks)}")
                # In shift mode test_mode holds every chip enable low, so the
                # SRAM clock gates stay closed and the SRAMs have no endpoint.
                stopped = ("sram",) if mode == "shift" else ()
                if stopped and corner == CORNERS[0]:
                    notes.append(f"{mode}: the SRAM clock gates are closed, so the sram group may have no endpoint")
                worst = worst_by_group(path, slacks, bus_registers, stopped)
                print(f"{mode:6} {corner:6} " + " ".join(
                    f"{1000 * worst[group][0]:9.1f}" if group in worst else f"{'--':>9}" for group in GROUPS))
                for group in GROUPS:
                    if group not in worst:
                        continue
                    slack, endpoint = worst[group]
                    if 1000 * slack < args.min_ps:
                        misses += 1
                        worst_lines.append(f"MISS: {mode} {corner} {group} {1000 * slack:.1f} ps at {endpoint}")
    except (TableError, ValueError, OSError) as error:
        print(f"hold groups: {error}")
        return 1
    print("\n".join(notes + worst_lines))
    print(f"hold groups: {misses} groups under {args.min_ps:g} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

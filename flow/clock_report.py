#!/usr/bin/env python3
"""Clock arrival by sink group, with the block's insertion and skew limits."""

import argparse
import csv
import re
import sys

CORNERS = ("ss", "tt", "ff")

CORE_CLOCK = "clk"
BUS_CLOCK = "axi_clk"
BUS_GROUP = "bus domain"
SLAVE = r"^u_axi_lite_slave\."

# Sinks of clk are grouped by name, first match wins. SRAM wrappers are named
# by their store. Every sink of axi_clk is in the bus domain, whatever its name.
CORE_GROUPS = (
    ("capture store", r"^CAP[0-4]\.u_ram/"),
    ("working store X", r"^WS[0-3]\.u_ram/"),
    ("working store Y", r"^WS[4-7]\.u_ram/"),
    ("twiddle store", r"^TW[0-3]\.u_ram/"),
    ("lanes", r"^u_transform\.g_lane"),
    ("cost accumulator", r"^u_transform\.u_cost_accumulator\."),
    ("pass engine control", r"^u_transform\."),
    ("capture logic", r"^u_capture\."),
    ("sequencer and register file", r"^u_(search_sequencer|register_file)\."),
    ("reset and divider", r"^u_(reset_control|clock_divider)\."),
)
GROUP_NAMES = [name for name, _ in CORE_GROUPS] + [BUS_GROUP]
SRAM_GROUPS = CORE_GROUPS[:4]

# The bus hold flop and the registers it exchanges data with
BUS_HOLD = ("u_reset_control.bus_hold", r"^u_reset_control\.bus_hold[$/]")
HOLD_NEIGHBORS = (
    ("u_reset_control.request", r"^u_reset_control\.request[$/]"),
    ("u_reset_control.core_reset", r"^u_reset_control\.core_reset[$/]"),
    ("u_clock_divider.phase", r"^u_clock_divider\.phase[$/]"),
)


class InputError(Exception):
    pass


def read_sinks(path, sram_count):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    needed = ["pin", "clock", "tt_slew_ps", "length_um"] + [f"{corner}_ps" for corner in CORNERS]
    if not rows:
        raise InputError(f"{path}: no sinks")
    missing = [name for name in needed if name not in rows[0]]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    sinks = []
    for number, row in enumerate(rows, start=2):
        try:
            values = {name: float(row[name]) for name in needed if name not in ("pin", "clock")}
        except (TypeError, ValueError):
            raise InputError(f"{path}:{number}: a value is missing or not a number")
        pin, clock = row["pin"], row["clock"]
        if clock == BUS_CLOCK:
            group = BUS_GROUP
        elif clock == CORE_CLOCK:
            if re.search(SLAVE, pin):
                raise InputError(f"{path}:{number}: {pin} is a register of the bus slave on {CORE_CLOCK}")
            group = next((name for name, pattern in CORE_GROUPS if re.search(pattern, pin)), None)
            if group is None:
                raise InputError(f"{path}:{number}: {pin} on {CORE_CLOCK} belongs to no sink group")
        else:
            raise InputError(f"{path}:{number}: {pin} is clocked by '{clock}', neither {CORE_CLOCK} nor {BUS_CLOCK}")
        sinks.append(dict(values, pin=pin, clock=clock, group=group))
    srams = sum(1 for sink in sinks if sink["group"] in dict(SRAM_GROUPS))
    if srams != sram_count:
        raise InputError(f"{path}: {srams} SRAM clock pins, not {sram_count}")
    for name, pattern in (BUS_HOLD,) + HOLD_NEIGHBORS:
        found = [sink["pin"] for sink in sinks if re.search(pattern, sink["pin"])]
        if len(found) != 1:
            raise InputError(f"{path}: {len(found)} clock pins match {name}, not one")
    return sinks


def find(sinks, pattern):
    return next(sink for sink in sinks if re.search(pattern, sink["pin"]))


def hold_table(sinks):
    hold = find(sinks, BUS_HOLD[1])
    lines = ["bus hold flop against the registers it exchanges data with, clock arrival in ps,",
             "and each register's arrival minus the hold flop's"]
    header = f"{'register':<28} {'clock':<8}" + "".join(f"  {corner:>7}" for corner in CORNERS)
    header += "".join(f"  {corner + ' diff':>7}" for corner in CORNERS)
    lines += [header, "-" * len(header)]
    for name, pattern in (BUS_HOLD,) + HOLD_NEIGHBORS:
        sink = find(sinks, pattern)
        line = f"{name:<28} {sink['clock']:<8}" + "".join(f"  {sink[corner + '_ps']:7.1f}" for corner in CORNERS)
        if sink is not hold:
            line += "".join(f"  {sink[corner + '_ps'] - hold[corner + '_ps']:+7.1f}" for corner in CORNERS)
        lines.append(line)
    return lines


def spread(values):
    return min(values), max(values), max(values) - min(values)


def report(sinks, limits):
    lines = []
    misses = []
    header = f"{'group':<28} {'clock':<8} {'sinks':>6}"
    for corner in CORNERS:
        header += f"  {corner + ' min':>7} {corner + ' max':>7} {'spread':>6}"
    header += f"  {'tt slew':>7}"
    lines += [header, "-" * len(header)]
    for name in GROUP_NAMES:
        members = [sink for sink in sinks if sink["group"] == name]
        if not members:
            misses.append(f"group {name} has no sinks")
            continue
        clocks = sorted({sink["clock"] for sink in members})
        line = f"{name:<28} {','.join(clocks):<8} {len(members):>6}"
        for corner in CORNERS:
            low, high, width = spread([sink[f"{corner}_ps"] for sink in members])
            line += f"  {low:7.1f} {high:7.1f} {width:6.1f}"
        line += f"  {max(sink['tt_slew_ps'] for sink in members):7.1f}"
        lines.append(line)
    lines.append("")

    core = [sink for sink in sinks if sink["clock"] == CORE_CLOCK]
    bus = [sink for sink in sinks if sink["clock"] == BUS_CLOCK]
    if not core or not bus:
        misses.append("no core or no bus sinks")
        return lines, misses
    outside = [sink["pin"] for sink in bus if not re.search(SLAVE, sink["pin"])]
    lines.append(f"{BUS_GROUP}: {len(bus)} sinks of {BUS_CLOCK}, {len(outside)} of them outside the bus slave"
                 + (": " + ", ".join(outside) if outside else ""))
    lines.append("")
    for corner in CORNERS:
        key = f"{corner}_ps"
        low, high, width = spread([sink[key] for sink in core])
        worst_bus = max(sink[key] for sink in bus)
        lines.append(f"{corner}: core insertion {low:.1f} to {high:.1f} ps, skew {width:.1f} ps "
                     f"(SRAMs included); bus insertion at most {worst_bus:.1f} ps")
        registers = [sink[key] for sink in core if sink["group"] not in dict(SRAM_GROUPS)]
        bus_mean = sum(sink[key] for sink in bus) / len(bus)
        lines.append(f"{corner}: balance the clk pin against {sum(registers) / len(registers):.1f} ps, "
                     f"the mean arrival at {len(registers)} core registers; bus registers {bus_mean:.1f} ps")
        if high > limits.insertion:
            late = max(core, key=lambda sink: sink[key])
            misses.append(f"{corner}: insertion {high:.1f} ps over {limits.insertion:g} at {late['pin']}")
        if worst_bus > limits.bus_insertion:
            misses.append(f"{corner}: bus insertion {worst_bus:.1f} ps over {limits.bus_insertion:g}")
        if width > limits.skew:
            misses.append(f"{corner}: skew {width:.1f} ps over {limits.skew:g}")
    slew = max(sinks, key=lambda sink: sink["tt_slew_ps"])
    lines.append(f"tt: clock pin slew at most {slew['tt_slew_ps']:.1f} ps ({slew['pin']})")
    if slew["tt_slew_ps"] > limits.slew:
        misses.append(f"tt: clock pin slew {slew['tt_slew_ps']:.1f} ps over {limits.slew:g}")

    late = max(core, key=lambda sink: sink["ss_ps"])
    lines.append(f"ss: latest core sink {late['pin']} at {late['ss_ps']:.1f} ps over "
                 f"{late['length_um']:.1f} um of tree, {late['ss_ps'] / late['length_um']:.3f} ps/um")
    lines.append("")
    lines += hold_table(sinks)
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="sink table from flow/clock_sinks.tcl")
    parser.add_argument("--output", help="report file")
    parser.add_argument("--srams", type=int, default=17, help="SRAM clock pins the level has")
    parser.add_argument("--insertion", type=float, default=350.0, help="core insertion limit, ps")
    parser.add_argument("--bus-insertion", type=float, default=420.0, help="divided clock insertion limit, ps")
    parser.add_argument("--skew", type=float, default=80.0, help="core skew limit with SRAMs, ps")
    parser.add_argument("--slew", type=float, default=60.0, help="clock pin slew limit at tt, ps")
    limits = parser.parse_args()
    try:
        sinks = read_sinks(limits.sinks, limits.srams)
    except InputError as error:
        print(f"clock_report: {error}", file=sys.stderr)
        return 1
    lines, misses = report(sinks, limits)
    lines += [f"MISS: {miss}" for miss in misses]
    lines.append(f"clock_report: {len(misses)} misses" if misses else "clock_report: every limit met")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if limits.output:
        with open(limits.output, "w") as handle:
            handle.write("Generated by flow/clock_report.py from " + limits.sinks + "\n\n" + text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

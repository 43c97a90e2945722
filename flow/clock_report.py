#!/usr/bin/env python3
"""Clock arrival by sink group, with the block's insertion and skew limits."""

import argparse
import csv
import re
import sys

CORNERS = ("ss", "tt", "ff")

# Group by name, first match wins. SRAM wrappers are named by their store.
GROUPS = (
    ("capture store", r"^CAP[0-4]\.u_ram/"),
    ("working store X", r"^WS[0-3]\.u_ram/"),
    ("working store Y", r"^WS[4-7]\.u_ram/"),
    ("twiddle store", r"^TW[0-3]\.u_ram/"),
    ("lanes", r"^u_transform\.g_lane"),
    ("cost accumulator", r"^u_transform\.u_cost_accumulator\."),
    ("pass engine control", r"^u_transform\."),
    ("capture logic", r"^u_capture\."),
    ("sequencer and register file", r"^u_(search_sequencer|register_file)\."),
    ("bus slave", r"^u_axi_lite_slave\."),
    ("reset and divider", r"^u_(reset_control|clock_divider)\."),
)
SRAM_GROUPS = GROUPS[:4]
SRAM_COUNT = 17


class InputError(Exception):
    pass


def read_sinks(path):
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
        group = next((name for name, pattern in GROUPS if re.search(pattern, row["pin"])), None)
        if group is None:
            raise InputError(f"{path}:{number}: {row['pin']} belongs to no sink group")
        sinks.append(dict(values, pin=row["pin"], clock=row["clock"], group=group))
    srams = sum(1 for sink in sinks if sink["group"] in dict(SRAM_GROUPS))
    if srams != SRAM_COUNT:
        raise InputError(f"{path}: {srams} SRAM clock pins, not {SRAM_COUNT}")
    return sinks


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
    for name, _ in GROUPS:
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

    core = [sink for sink in sinks if sink["clock"] == "clk"]
    bus = [sink for sink in sinks if sink["clock"] != "clk"]
    if not core or not bus:
        misses.append("no core or no bus sinks")
        return lines, misses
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
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="sink table from flow/clock_sinks.tcl")
    parser.add_argument("--output", help="report file")
    parser.add_argument("--insertion", type=float, default=350.0, help="core insertion limit, ps")
    parser.add_argument("--bus-insertion", type=float, default=420.0, help="divided clock insertion limit, ps")
    parser.add_argument("--skew", type=float, default=80.0, help="core skew limit with SRAMs, ps")
    parser.add_argument("--slew", type=float, default=60.0, help="clock pin slew limit at tt, ps")
    limits = parser.parse_args()
    try:
        sinks = read_sinks(limits.sinks)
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

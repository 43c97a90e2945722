#!/usr/bin/env python3
"""Split sign-off's workload power by group, from the files of its power
check: the power of each instance, the clock and register groups, the
SRAMs' views and the activity at their clock pins. Sign-off adds the
specification's power estimate of each SRAM to the total alone, so that
share is the total less the instances, and it must equal the estimates of
the level's limits."""

import json
import pathlib
import re
import sys
import tomllib

import design_files

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUP = re.compile(r"^GROUP (sequential|clock) (\S+)$")
TOOL_LINE = re.compile(r"^(\[WARNING STA-1212\] .*|SCRIPT FINISHED|CLOCK \S+ \S+ \d+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\.clk\)" \{(\S+) (\S+)\}$', re.M)
CAPACITANCE = {"pf": 1e-12, "ff": 1e-15}


class SplitError(Exception):
    pass


def read_instances(path):
    rows = design_files.read_text(path).splitlines()
    if not rows or rows[0].split("\t") != COLUMNS:
        raise SplitError(f"{path}: the header is not {' '.join(COLUMNS)}")
    instances = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            if len(fields) != len(COLUMNS) or fields[0] in instances:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                raise ValueError
        except ValueError:
            raise SplitError(f"{path}:{number}: cannot parse '{row[:120]}'") from None
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_groups(path):
    registers, clock = set(), set()
    for number, line in enumerate(design_files.read_text(path).splitlines(), 1):
        match = GROUP.match(line)
        if match:
            (registers if match.group(1) == "sequential" else clock).add(match.group(2))
        elif not TOOL_LINE.match(line):
            raise SplitError(f"{path}:{number}: cannot parse '{line[:120]}'")
    if not registers or not clock:
        raise SplitError(f"{path}: no register or no clock group")
    return registers, clock


def clock_pin_energy(path):
    """Macro name and joules of one rise and one fall at its clk pin."""
    text = design_files.read_text(path)
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.I)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)", text, re.S)
    if not cell or not load or not volts or not pin:
        raise SplitError(f"{path}: no cell, units of 1 pF or fF and 1 V, or clk pin")
    energies = []
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r'\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]*)"\s*\)', pin.group(1))
        try:
            numbers = {float(value) for value in values.group(1).split(",")}
        except (AttributeError, ValueError):
            raise SplitError(f"{path}: cannot parse the {edge} of the clk pin") from None
        if len(numbers) != 1:
            raise SplitError(f"{path}: the clk pin's {edge} depends on the slew, which the split does not know")
        energies.append(numbers.pop() * CAPACITANCE[load.group(1).lower()])
    return cell.group(1), energies


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--limits", required=True, help="the level's limits, with the SRAM estimates")
    args = parser.parse_args()
    signoff = pathlib.Path(args.signoff)

    try:
        report = json.loads(design_files.read_text(signoff / "report.json"))
        power_mw = float(report["figures"]["power_mw"])
        limits = tomllib.loads(design_files.read_text(args.limits))
        estimates_mw = {name: float(value) for name, value in limits["power"]["macro_mw"].items()}
    except (json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise SplitError(f"cannot read the total or the SRAM estimates: {error}") from None
    instances = read_instances(signoff / "power" / "instances.tsv")
    registers, clock = read_groups(signoff / "power" / "clocks.log")
    libraries = sorted((signoff / "power").glob("macro*.lib"))
    if not libraries:
        raise SplitError(f"{signoff}/power holds no macro*.lib")
    energy = dict(clock_pin_energy(path) for path in libraries)
    activity = {name: (float(density), float(duty))
                for name, density, duty in ACTIVITY.findall(design_files.read_text(signoff / "activity" /
                                                                                   "activity.tcl"))}

    # GROUPS
    watts = dict.fromkeys(["sram clock", "sram other", "register", "logic", "clock", "cell leakage",
                           "sram leakage"], 0.0)
    srams = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        if cell.startswith("fakeram_"):
            if cell not in energy or name not in activity:
                raise SplitError(f"{name}: no view of {cell} among the macro libraries, or no activity at its clk")
            density, duty = activity[name]
            clock_pin = density / 2 * sum(energy[cell])
            if clock_pin > internal * 1.0001:
                raise SplitError(f"{name}: {clock_pin * 1e3:.4f} mW at the clk pin, more than its internal power")
            srams[cell] = srams.get(cell, 0) + 1
            watts["sram clock"] += clock_pin
            watts["sram other"] += internal + switching - clock_pin
            watts["sram leakage"] += leakage
            continue
        group = "clock" if name in clock else "register" if name in registers else "logic"
        watts[group] += internal + switching
        watts["cell leakage"] += leakage
    if not srams:
        raise SplitError("no SRAM among the instances")
    missing = sorted(set(srams) - set(estimates_mw))
    if missing:
        raise SplitError(f"{args.limits} gives no estimate for {', '.join(missing)}")

    # ESTIMATES
    instances_mw = 1e3 * sum(watts.values())
    added_mw = power_mw - instances_mw
    expected_mw = sum(count * estimates_mw[cell] for cell, count in srams.items())
    if abs(added_mw - expected_mw) > 0.01:
        raise SplitError(f"sign-off's total is {added_mw:.3f} mW above its instances, and the estimates of "
                         f"{args.limits} add up to {expected_mw:.3f} mW")

    rows = [("SRAM clock pins, kit view (estimate)", watts["sram clock"] * 1e3),
            ("SRAM other pins, kit view (estimate)", watts["sram other"] * 1e3),
            ("SRAM power estimates (estimate)", added_mw),
            ("registers", watts["register"] * 1e3),
            ("logic", watts["logic"] * 1e3),
            ("clock tree", watts["clock"] * 1e3),
            ("leakage, standard cells", watts["cell leakage"] * 1e3),
            ("leakage, SRAMs, kit view (estimate)", watts["sram leakage"] * 1e3)]
    print(f"power split: {signoff}, {report.get('name', '?')}, power_mw {power_mw:.3f} on the workload at TT")
    print(f"{'group':<40}{'mW':>10}{'share':>9}")
    for name, value in rows:
        print(f"{name:<40}{value:>10.3f}{100 * value / power_mw:>8.1f}%")
    print(f"{'total (estimate)':<40}{sum(value for _, value in rows):>10.3f}{100.0:>8.1f}%")
    counts = ", ".join(f"{count} x {estimates_mw[cell]} mW ({cell})" for cell, count in sorted(srams.items()))
    print(f"power split: sign-off adds the SRAM estimates, {counts}, to its total alone; instances.tsv and the "
          f"macro views hold the kit's views only")
    print("power split: every SRAM figure rests on the kit's typical-only abstract views or on the "
          "specification's estimates, so the total is an estimate")


if __name__ == "__main__":
    try:
        main()
    except (SplitError, design_files.FormatError) as error:
        sys.exit(f"power split: {error}")

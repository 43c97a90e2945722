#!/usr/bin/env python3
"""Compare a Liberty view's port arcs with the flat timing of the routed block."""

import argparse
import bisect
import csv
import fnmatch
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    words = tokens(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise CheckError("unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(words):
            raise CheckError(f"the file ends inside {word}")
        following = words[index + 1]
        if following == ":":
            end = words.index(";", index)
            stack[-1].attributes[word] = " ".join(words[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = words.index(")", index)
            args = [item.strip('"') for item in words[index + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                index = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
        else:
            raise CheckError(f"unexpected '{word}' before '{following}'")
    if len(stack) != 1:
        raise CheckError("the file ends inside a group")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return place, place + 1, (point - axis[place]) / (axis[place + 1] - axis[place])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = []
        axes = []
        for number in (1, 2):
            index = group.complex.get(f"index_{number}") or (template["index"].get(number) if template else None)
            if index is None:
                break
            axes.append(numbers(index[0]) if isinstance(index[0], list) else numbers(index))
            variables.append(template["variables"].get(number) if template else None)
        rows = [numbers([row]) for row in group.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise CheckError(f"table {group.kind} has no values")
        self.variables = variables
        self.axes = axes
        self.rows = rows if len(axes) == 2 else [sum(rows, [])]

    def lookup(self, conditions):
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise CheckError(f"no value given for the table variable {variable}")
            points.append(conditions[variable])
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            low, high, share = interpolate(self.axes[0], points[0])
            return self.rows[0][low] + share * (self.rows[0][high] - self.rows[0][low])
        row_low, row_high, row_share = interpolate(self.axes[0], points[0])
        column_low, column_high, column_share = interpolate(self.axes[1], points[1])

        def along(row):
            return self.rows[row][column_low] + column_share * (self.rows[row][column_high] - self.rows[row][column_low])

        return along(row_low) + row_share * (along(row_high) - along(row_low))


def read_liberty(path):
    try:
        with open(path) as handle:
            root = parse(handle.read())
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries, not one")
    library = libraries[0]
    unit = library.complex.get("capacitive_load_unit", [["1", "ff"]])[0]
    if library.attributes.get("time_unit", "").lower() != "1ps" or unit[1].lower() != "ff" or float(unit[0]) != 1:
        raise CheckError(f"{path}: units are not ps and fF")
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {"variables": {}, "index": {}}
        for number in (1, 2):
            if f"variable_{number}" in template.attributes:
                entry["variables"][number] = template.attributes[f"variable_{number}"]
            if f"index_{number}" in template.complex:
                entry["index"][number] = template.complex[f"index_{number}"][0]
        templates[template.args[0]] = entry
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for holder in [cells[0]] + cells[0].find("bus"):
        for pin in holder.find("pin"):
            pins[pin.args[0]] = (pin, templates)
    if not pins:
        raise CheckError(f"{path}: the cell has no pins")
    return pins


# The view gives each output the capacitance of the block's own wire and pins
# behind it, and a timer adds that to the load on the net, as the tables
# expect: they are indexed by the driver's whole load.
def pin_capacitance(pin, transition):
    value = pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance"))
    try:
        return float(value)
    except (TypeError, ValueError):
        raise CheckError(f"output {pin.args[0]} has no capacitance")


# {(port, arc, transition): value} from the view at the given clock slew and load
def liberty_arcs(pins, clock, clock_slew, load):
    arcs = {}
    for name, (pin, templates) in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if timing.attributes.get("related_pin") != clock:
                continue
            conditions = {
                "related_pin_transition": clock_slew,
                "constrained_pin_transition": 0.0,
                "input_net_transition": clock_slew,
            }
            if kind == "rising_edge":
                for table, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    conditions["total_output_net_capacitance"] = load + pin_capacitance(pin, transition)
                    for group in timing.find(table):
                        value = Table(group, templates).lookup(conditions)
                        for arc, pick in (("clock_to_output_max", max), ("clock_to_output_min", min)):
                            key = (name, arc, transition)
                            arcs[key] = pick(arcs[key], value) if key in arcs else value
            elif kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                for table, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for group in timing.find(table):
                        value = Table(group, templates).lookup(conditions)
                        key = (name, arc, transition)
                        arcs[key] = max(arcs[key], value) if key in arcs else value
    return arcs


# {(port, arc, transition): {clock: (value, endpoint)}}, one figure for each
# clock that captures or launches the port in the layout
def read_timing(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not rows or not {"port", "arc", "transition", "clock", "value_ps"} <= set(rows[0]):
        raise CheckError(f"{path}: no port timing table with a clock column")
    timing = {}
    for number, row in enumerate(rows, start=2):
        key = (row["port"], row["arc"], row["transition"])
        if not all(key) or not row["clock"]:
            raise CheckError(f"{path}:{number}: a port, arc, transition or clock is missing")
        if row["clock"] in timing.get(key, {}):
            raise CheckError(f"{path}:{number}: {' '.join(key)} from {row['clock']} is given twice")
        try:
            timing.setdefault(key, {})[row["clock"]] = (float(row["value_ps"]), row.get("endpoint", ""))
        except (TypeError, ValueError):
            raise CheckError(f"{path}:{number}: value is not a number")
    return timing


# {port: (direction, [clock, ...])} from the layout, every port but the clock's
def read_clocks(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not rows or not {"port", "direction", "clocks"} <= set(rows[0]):
        raise CheckError(f"{path}: no table of clocks by port")
    clocks = {}
    for number, row in enumerate(rows, start=2):
        if not row["port"] or row["direction"] not in ("input", "output") or not row["clocks"]:
            raise CheckError(f"{path}:{number}: a port, direction or clock list is missing")
        if row["port"] in clocks:
            raise CheckError(f"{path}:{number}: {row['port']} is listed twice")
        clocks[row["port"]] = (row["direction"], [] if row["clocks"] == "-" else sorted(row["clocks"].split(",")))
    return clocks


# The SDC's own cell derates, which the top applies to the view's delay arcs
# as to any cell, while timing checks stay as they are
def read_derates(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    derates = {}
    for side in ("early", "late"):
        found = re.findall(rf"^\s*set_timing_derate\s+-{side}\s+([0-9.]+)\s+-cell_delay\s*$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"{path}: {len(found)} whole-design {side} cell derates, not one")
        derates[side] = float(found[0])
    return derates


# Arcs where the view is known to stray, each with a bound by corner and the
# reason, which the integration notes repeat
def read_deviations(path, corner):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            rows = list(reader)
            fields = reader.fieldnames or []
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not {"port", "arc", corner, "reason"} <= set(fields):
        raise CheckError(f"{path}: no header with port, arc, {corner} and reason")
    deviations = []
    for number, row in enumerate(rows, start=2):
        try:
            bound = float(row[corner])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}:{number}: no bound for {corner}")
        if not row.get("port") or not row.get("arc") or not row.get("reason"):
            raise CheckError(f"{path}:{number}: a port, arc or reason is missing")
        deviations.append((row["port"], row["arc"], bound, row["reason"]))
    return deviations


ARCS = {"input": ("setup", "hold"), "output": ("clock_to_output_max", "clock_to_output_min")}


# Positive where the view is on the safe side of the layout's figure
def pessimism(arc, difference):
    return -difference if arc == "clock_to_output_min" else difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="Liberty view of one corner")
    parser.add_argument("timing", help="port timing of the routed netlist at that corner, by clock")
    parser.add_argument("--clocks", required=True, help="the clocks that capture or launch each port in the layout")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="slew at the clock port, ps")
    parser.add_argument("--load", type=float, required=True, help="load on every output, fF")
    parser.add_argument("--sdc", required=True, help="the view's SDC, for its cell derates")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--deviations", help="known deviations, with bounds by corner")
    parser.add_argument("--corner", choices=("ss", "tt", "ff"), help="corner of the view, for the deviations' bounds")
    parser.add_argument("--report", help="table of the clocks by port and of every arc")
    options = parser.parse_args()
    try:
        arcs = liberty_arcs(read_liberty(options.liberty), options.clock, options.clock_slew, options.load)
        timing = read_timing(options.timing)
        port_clocks = read_clocks(options.clocks)
        derates = read_derates(options.sdc)
        if options.deviations and not options.corner:
            raise CheckError("--deviations needs --corner")
        deviations = read_deviations(options.deviations, options.corner) if options.deviations else []
    except CheckError as error:
        print(f"liberty_ports: {error}", file=sys.stderr)
        return 1

    # The view's clock-to-output arcs are nominal and take the derates at the
    # top, as any cell's do. Its setup and hold already hold the block's own.
    for key in arcs:
        if key[1] == "clock_to_output_max":
            arcs[key] *= derates["late"]
        elif key[1] == "clock_to_output_min":
            arcs[key] *= derates["early"]

    misses = []
    for key in sorted(set(timing) - set(arcs)):
        misses.append(f"{' '.join(key)}: timed in the layout, missing in the view")
    for key in sorted(set(arcs) - set(timing)):
        misses.append(f"{' '.join(key)}: in the view, no such path in the layout")

    # CLOCKS BY PORT
    # The view relates every arc to clk. Each arc of a port must be compared
    # with the layout's figure from every clock that reaches the port.
    for port in sorted({key[0] for key in set(timing) | set(arcs)} - set(port_clocks)):
        misses.append(f"{port}: not in the table of clocks by port")
    compared = set(arcs) & set(timing)
    for port, (direction, clocks) in sorted(port_clocks.items()):
        keys = [(port, arc, transition) for arc in ARCS[direction] for transition in ("rise", "fall")
                if (port, arc, transition) in compared]
        if clocks and not keys:
            misses.append(f"{port}: reached by {' and '.join(clocks)}, no arc compared")
        for key in keys:
            found = sorted(timing[key])
            if found == clocks:
                continue
            reached = f"{port}: reached by {' and '.join(clocks) or 'no clock'}, {key[1]} {key[2]}"
            if set(found) < set(clocks):
                misses.append(f"{reached} compared against {' and '.join(found)} only")
            else:
                misses.append(f"{reached} compared against {' and '.join(found)}")

    # ARCS
    # The view must match the tightest clock's figure within the tolerance
    # and be no more than the tolerance on the unsafe side of any other.
    lines = [f"{'port':<22} {'arc':<20} {'edge':<5} {'clock':<8} {'layout':>9} {'view':>9} {'diff':>7}  endpoint"]
    worst = {}
    known_seen = {}
    for key in sorted(compared):
        figures = timing[key]
        pick = min if key[1] == "clock_to_output_min" else max
        tight = pick(figures, key=lambda clock: figures[clock][0])
        known = next((entry for entry in deviations if fnmatch.fnmatchcase(key[0], entry[0])
                      and fnmatch.fnmatchcase(key[1], entry[1])), None)
        for clock, (flat, endpoint) in sorted(figures.items()):
            difference = arcs[key] - flat
            over = abs(difference) > options.tolerance if clock == tight \
                else pessimism(key[1], difference) < -options.tolerance
            lines.append(f"{key[0]:<22} {key[1]:<20} {key[2]:<5} {clock:<8} {flat:9.2f} {arcs[key]:9.2f} "
                         f"{difference:7.2f}  " + endpoint + ("  (known)" if known else ""))
            if not known and clock == tight and abs(difference) > abs(worst.get(key[1], (0.0,))[0]):
                worst[key[1]] = (difference, key[0], key[2])
            if not over:
                continue
            where = f"{key[0]} {key[1]} {key[2]}: view {arcs[key]:.2f} ps, layout from {clock} {flat:.2f} ps"
            if known:
                seen = known_seen.setdefault(known, [0, 0.0, key, clock])
                seen[0] += 1
                if abs(difference) > abs(seen[1]):
                    seen[1:] = [difference, key, clock]
                if abs(difference) > known[2]:
                    misses.append(f"{where} ({difference:+.2f}, over the known {known[2]:g})")
            elif clock == tight:
                misses.append(f"{where} ({difference:+.2f}, over {options.tolerance:g})")
            else:
                misses.append(f"{where} ({difference:+.2f}, does not bound it within {options.tolerance:g})")

    both = sorted(port for port, (direction, clocks) in port_clocks.items() if len(clocks) > 1)
    if options.report:
        table = [f"{'port':<22} {'direction':<9}  clocks"]
        table += [f"{port:<22} {direction:<9}  {', '.join(clocks) or '-'}"
                  for port, (direction, clocks) in sorted(port_clocks.items())]
        with open(options.report, "w") as handle:
            handle.write("CLOCKS BY PORT\n" + "\n".join(table) + "\n\nARCS\n" + "\n".join(lines) + "\n")
    for arc, (difference, port, transition) in sorted(worst.items()):
        print(f"liberty_ports: {arc} worst {difference:+.2f} ps at {port} {transition}, known deviations aside")
    for (port, arc, bound, reason), (count, difference, key, clock) in known_seen.items():
        print(f"KNOWN: {port} {arc}: {count} arcs over {options.tolerance:g} ps, worst {difference:+.2f} at "
              f"{key[0]} {key[2]} from {clock} (bound {bound:g}): {reason}")
    print(f"liberty_ports: {len(port_clocks)} ports, reached by more than one clock: {', '.join(both) or 'none'}")
    for miss in misses[:40]:
        print(f"MISS: {miss}")
    if len(misses) > 40:
        print(f"MISS: and {len(misses) - 40} more")
    if not compared:
        misses.append("no arc compared")
        print("MISS: no arc compared")
    figures = sum(len(timing[key]) for key in compared)
    print(f"liberty_ports: {options.liberty}: {len(compared)} arcs compared with {figures} figures by clock, "
          f"{len(misses)} misses, tolerance {options.tolerance:g} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

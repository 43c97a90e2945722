#!/usr/bin/env python3
"""Standard cells by threshold voltage after each stage of one layout build,
and what each stage added, swapped and took away."""

import argparse
import collections
import pathlib
import re
import sys

STAGES = ("1_synth.v", "2_floorplan.def", "3_pdn.def", "4_place.def", "5_1_tree.def",
          "5_2_hold_ff.def", "5_2_hold_tt.def", "5_cts.def", "5_route.def",
          "5_eco_ff.def", "5_eco_tt.def", "5_eco.def", "6_final.def")
FLAVORS = ("L", "R", "SL")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Steps that add cells, by the names they give them; the last part of the
# instance name is matched.
STEPS = (
    ("clock tree", re.compile(r"^(clock_|clkbuf|clkload|clkinv|cts|u_icg_copy)")),
    ("timing repair", re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|gate_clone)\d")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input\d+|output\d+|\w+_port_buffer\d*)$")),
)
STEP_NAMES = [name for name, _ in STEPS] + ["other"]


class FormatError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF MACROS
def lef_macros(paths):
    """Master to (class, area in um2)."""
    macros = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise FormatError(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise FormatError(f"{path}: macro {name} has no CLASS or SIZE")
            macros[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    if not macros:
        raise FormatError(f"no MACRO in {' '.join(paths)}")
    return macros


# NETLIST
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|supply0|supply1)\s[^;]*;\s*$")
ASSIGN = re.compile(r"^\s*assign\s[^;]*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
ONE_LINE_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)\s*;\s*$")
CONNECTION = re.compile(r"^\s*\.[A-Za-z_]\w*\s*\([^;]*\)\s*,?\s*$")
INSTANCE_END = re.compile(r"^\s*\)\s*;\s*$")
COMMENT = re.compile(r"^\s*(//.*|/\*.*\*/\s*)?$")


def netlist_instances(path):
    instances = {}
    state = "outside"
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if state == "header":
                if line.rstrip().endswith(");"):
                    state = "body"
                continue
            if state == "instance":
                if CONNECTION.match(line):
                    continue
                if INSTANCE_END.match(line):
                    state = "body"
                    continue
                raise FormatError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            if COMMENT.match(line):
                continue
            if state == "outside":
                if not line.startswith("module "):
                    raise FormatError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
                state = "body" if line.rstrip().endswith(");") else "header"
                continue
            if line.strip() == "endmodule":
                state = "outside"
                continue
            if DECLARATION.match(line) or ASSIGN.match(line):
                continue
            match = INSTANCE.match(line) or ONE_LINE_INSTANCE.match(line)
            if not match:
                raise FormatError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            name = plain(match.group(2))
            if name in instances:
                raise FormatError(f"{path}:{number}: {name} is listed twice")
            instances[name] = match.group(1)
            if INSTANCE.match(line):
                state = "instance"
    if state != "outside":
        raise FormatError(f"{path}: ends inside a module")
    if not instances:
        raise FormatError(f"{path}: no instances")
    return instances


# DEF
ATTRIBUTE = (r"\s+\+\s+(SOURCE\s+(NETLIST|DIST|USER|TIMING)|UNPLACED|WEIGHT\s+\d+"
             r"|(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW])")
COMPONENT = re.compile(rf"^\s*-\s+(\S+)\s+(\S+)(({ATTRIBUTE})*)\s*;\s*$")


def def_components(path):
    components = {}
    declared = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if declared is None:
                start = re.match(r"^COMPONENTS\s+(\d+)\s*;\s*$", line)
                if start:
                    declared = int(start.group(1))
                continue
            if re.match(r"^END\s+COMPONENTS\b", line):
                break
            match = COMPONENT.match(line)
            if not match:
                raise FormatError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            name = plain(match.group(1))
            if name in components:
                raise FormatError(f"{path}:{number}: {name} is listed twice")
            components[name] = match.group(2)
        else:
            raise FormatError(f"{path}: no COMPONENTS section" if declared is None
                              else f"{path}: COMPONENTS has no end")
    if len(components) != declared:
        raise FormatError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


# COUNTING
def standard_cells(path, instances, macros):
    """Instance to (flavor, master) for the logic cells of the kit."""
    cells = {}
    for name, master in instances.items():
        flavor = FLAVOR.search(master)
        if flavor:
            if PHYSICAL.match(master):
                continue
            if master not in macros:
                raise FormatError(f"{path}: {master} is in no LEF")
            cells[name] = (flavor.group(1), master)
        elif macros.get(master, ("",))[0] != "BLOCK":
            raise FormatError(f"{path}: {name} is of {master}, neither a standard cell nor a macro")
    if not cells:
        raise FormatError(f"{path}: no standard cells")
    return cells


def step_of(name):
    leaf = name.rsplit(".", 1)[-1]
    return next((step for step, pattern in STEPS if pattern.match(leaf)), "other")


def changes(before, after):
    new = collections.Counter(after[name][0] for name in after.keys() - before.keys())
    gone = collections.Counter(before[name][0] for name in before.keys() - after.keys())
    swaps = collections.Counter()
    resized = 0
    for name in before.keys() & after.keys():
        if before[name][0] != after[name][0]:
            swaps[before[name][0], after[name][0]] += 1
        elif before[name][1] != after[name][1]:
            resized += 1
    return new, gone, swaps, resized


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=pathlib.Path, help="the build's results folder")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and macro LEFs where macros are placed")
    parser.add_argument("--stages", nargs="+", default=STAGES, help="stage results in flow order")
    parser.add_argument("--output", type=pathlib.Path, help="report file")
    args = parser.parse_args()

    try:
        missing = [stage for stage in args.stages if not (args.results / stage).is_file()]
        if missing:
            raise FormatError(", ".join(str(args.results / stage) for stage in missing) + ": missing")
        macros = lef_macros(args.lef)
        stages = []
        for stage in args.stages:
            path = args.results / stage
            instances = netlist_instances(path) if stage.endswith(".v") else def_components(path)
            stages.append((stage, standard_cells(path, instances, macros)))
    except (FormatError, OSError, UnicodeDecodeError) as error:
        print(f"vt by stage: {error}", file=sys.stderr)
        return 1

    # SHARE AFTER EACH STAGE
    lines = [f"standard cells by threshold voltage in {args.results}, without fill, decap, tap cells and macros", ""]
    header = f"{'stage':<16} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'area um2':>9} {'SLVT um2':>9}"
    header += f" {'SLVT %':>7} {'of area':>7}"
    lines += [header, "-" * len(header)]
    for stage, cells in stages:
        counts = collections.Counter(flavor for flavor, _ in cells.values())
        areas = collections.Counter()
        for flavor, master in cells.values():
            areas[flavor] += macros[master][1]
        total, area = len(cells), sum(areas.values())
        lines.append(f"{stage:<16} {total:7} {counts['L']:7} {counts['R']:7} {counts['SL']:7} {area:9.1f} "
                     f"{areas['SL']:9.1f} {100 * counts['SL'] / total:7.1f} {100 * areas['SL'] / area:7.1f}")

    # CHANGES BY STAGE
    lines += ["", "what each stage changed, by instance name: new and removed cells by flavor, "
              "threshold swaps and same-flavor resizes", ""]
    header = (f"{'stage':<16} {'new L/R/SL':>20} {'removed L/R/SL':>20} {'L>SL':>6} {'R>SL':>6} "
              f"{'SL>L':>6} {'SL>R':>6} {'L<>R':>6} {'resized':>7} {'SLVT net':>8}")
    lines += [header, "-" * len(header)]
    for (_, before), (stage, after) in zip(stages, stages[1:]):
        new, gone, swaps, resized = changes(before, after)
        into = swaps["L", "SL"] + swaps["R", "SL"]
        out = swaps["SL", "L"] + swaps["SL", "R"]
        net = new["SL"] - gone["SL"] + into - out
        new_text = "/".join(str(new[flavor]) for flavor in FLAVORS)
        gone_text = "/".join(str(gone[flavor]) for flavor in FLAVORS)
        lines.append(f"{stage:<16} {new_text:>20} {gone_text:>20} {swaps['L', 'SL']:6} {swaps['R', 'SL']:6} "
                     f"{swaps['SL', 'L']:6} {swaps['SL', 'R']:6} {swaps['L', 'R'] + swaps['R', 'L']:6} "
                     f"{resized:7} {net:+8}")

    # NEW CELLS BY STEP
    lines += ["", "new cells by the step that named them, LVT/RVT/SLVT", ""]
    header = f"{'stage':<16}" + "".join(f" {step:>16}" for step in STEP_NAMES)
    lines += [header, "-" * len(header)]
    for (_, before), (stage, after) in zip(stages, stages[1:]):
        steps = collections.Counter((step_of(name), after[name][0]) for name in after.keys() - before.keys())
        if steps:
            lines.append(f"{stage:<16}" + "".join(
                " " + f"{'/'.join(str(steps[step, flavor]) for flavor in FLAVORS):>16}" for step in STEP_NAMES))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Tabulate several draws of sign-off's DRC deck on one layout.

Sign-off's ASAP7 deck cuts the die into a grid of windows of about 10 um
and runs on a draw of them (a fifth, favouring wire-dense ones); --seed
draws others. Each draw's --out folder holds drc/window<K>.gds (the shapes
near window K, written whole), its log and marker database, and
drc/violations.txt (the markers that sign-off counted), and report.json.
It does not name the windows, so this script finds each one from its cut:
the window is the grid square whose margin every shape of the cut touches.

For each draw it gives its seed (from the folder's draw.txt, which the make
target writes), its windows as grid squares and lower-left corners, its
markers by rule and its own share of the signal wire; then the union of the
draws against the die's windows and the union's share of the routed wire of
the DEF's NETS (not SPECIALNETS; supply nets in NETS are left out),
each segment clipped to the windows.

It fails, with a plain message, on a missing folder or file, a draw with no
window list, a line or record that it cannot read, a window that it cannot
place, a draw run on another layout, and on any marker.
"""

import argparse
import bisect
import hashlib
import json
import math
import re
import struct
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# Sign-off's windows: the die (the GDS's outline) is cut into ceil(side / 10 um)
# equal squares a side, and each cut holds the shapes that touch its window
# enlarged by a margin.
WINDOW_UM = 10
MARGIN_UM = 0.6
# One cut may also hold one tap cell from outside its margin (for the latch-up
# rule); its shapes are the only ones allowed to miss the window's margin.
STRAY_SHAPES = 400
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
MARKER = re.compile(rf"^(\S+(?: \S+)*?) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
IDENTIFIER = re.compile(r"^[A-Za-z_][\w\[\]./$-]*$")


class CheckError(Exception):
    pass


# THE DIE AND ITS GRID
class Grid:
    """The die's windows as sign-off cuts them, in DEF units."""

    def __init__(self, die, units):
        self.units = units
        self.x0, self.y0, self.x1, self.y1 = die
        step = WINDOW_UM * units
        self.columns = math.ceil((self.x1 - self.x0) / step)
        self.lines = math.ceil((self.y1 - self.y0) / step)
        self.xs = [self.x0 + (self.x1 - self.x0) * i / self.columns for i in range(self.columns + 1)]
        self.ys = [self.y0 + (self.y1 - self.y0) * j / self.lines for j in range(self.lines + 1)]

    @property
    def total(self):
        return self.columns * self.lines

    def corner(self, square):
        """The lower-left corner of a window in um."""
        i, j = square
        return self.xs[i] / self.units, self.ys[j] / self.units


# THE DEF'S SIGNAL WIRE
def read_def(path):
    """(die, units, wire length by window, wire length in all, nets counted, supply nets left out)."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"{path}: cannot read the DEF ({error.strerror})") from None
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, rectangular DIEAREA or NETS section")
    start = text.count("\n", 0, section.start(2)) + 1
    grid = Grid(tuple(map(int, die.groups())), int(units[1]))
    wires, counted, supplies = Counter(), 0, 0
    statements = section[2].split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}:{start + section[2].count(chr(10))}: the NETS section ends without ';'")
    line = start
    for statement in statements[:-1]:
        here = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        try:
            segments, use = net_segments(statement.split())
        except CheckError as error:
            raise CheckError(f"{path}:{here}: cannot read this net: {error}") from None
        line += statement.count("\n")
        if use in SUPPLY_USES:
            supplies += 1
            continue
        counted += 1
        for segment in segments:
            add_segment(grid, wires, path, here, *segment)
    if counted + supplies != int(section[1]):
        raise CheckError(f"{path}: NETS says {section[1]} nets, and {counted + supplies} were read")
    return grid, wires, counted, supplies


def net_segments(words):
    """The wire segments ((x0, y0), (x1, y1)) of one NETS statement, and its USE."""
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"'{' '.join(words[:4])}' does not start with '- NAME'")
    at, segments, use = 2, [], None
    while at < len(words):
        word = words[at]
        if word == "(":
            try:
                end = words.index(")", at)
            except ValueError:
                end = -1
            if end < 0 or end - at not in (3, 5) or end - at == 5 and words[at + 3:end] != ["+", "SYNTHESIZED"]:
                raise CheckError(f"a connection '{' '.join(words[at:at + 6])}'")
            at = end + 1
        elif word == "+" and at + 1 < len(words):
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = read_path(words, at + 2, segments)
                while at < len(words) and words[at] == "NEW":
                    at = read_path(words, at + 1, segments)
            elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY"):
                if at + 2 >= len(words):
                    raise CheckError(f"'+ {key}' without a value")
                use = words[at + 2] if key == "USE" else use
                at += 3
            elif key == "PROPERTY" and at + 3 < len(words):
                at += 4
            else:
                raise CheckError(f"'+ {key}'")
        else:
            raise CheckError(f"'{' '.join(words[at:at + 4])}'")
    return segments, use


def read_path(words, at, segments):
    """One routed path from its layer on: its segments go to segments; returns where it ends."""
    if at >= len(words) or not IDENTIFIER.match(words[at]):
        raise CheckError(f"a path without a layer at '{' '.join(words[at - 2:at + 3])}'")
    at, last, drawn = at + 1, None, True
    while at < len(words) and words[at] not in ("+", "NEW"):
        word = words[at]
        if word == "(":
            if ")" not in words[at + 1:at + 5]:
                raise CheckError(f"a point '{' '.join(words[at:at + 5])}'")
            values = words[at + 1:words.index(")", at)]
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]) \
                    or len(values) == 3 and not re.fullmatch(r"-?\d+", values[2]):
                raise CheckError(f"a point '( {' '.join(values)} )'")
            if last is None and "*" in values[:2]:
                raise CheckError(f"a first point with '*': '( {' '.join(values)} )'")
            point = tuple(last[k] if values[k] == "*" else int(values[k]) for k in (0, 1))
            if last is not None and drawn and point != last:
                if point[0] != last[0] and point[1] != last[1]:
                    raise CheckError(f"a slanted segment {last} {point}")
                segments.append((last, point))
            last, drawn = point, True
            at += len(values) + 2
        elif word == "RECT":
            if words[at + 1:at + 2] != ["("] or words[at + 6:at + 7] != [")"] \
                    or not all(re.fullmatch(r"-?\d+", value) for value in words[at + 2:at + 6]):
                raise CheckError(f"a patch '{' '.join(words[at:at + 7])}'")
            at += 7
        elif word == "VIRTUAL":
            drawn, at = False, at + 1
        elif word in ("TAPER",):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif IDENTIFIER.match(word) and last is not None:
            at += 1 + (at + 1 < len(words) and words[at + 1] in ORIENTS)
        else:
            raise CheckError(f"'{' '.join(words[at:at + 4])}' in a path")
    return at


def add_segment(grid, wires, path, line, start, end):
    """Add a segment's length to the windows that it crosses, clipped to each. A
    segment on a line between two windows counts in the upper or right one."""
    (ax, ay), (bx, by) = sorted((start, end))
    if min(ax, bx) < grid.x0 or max(ax, bx) > grid.x1 or min(ay, by) < grid.y0 or max(ay, by) > grid.y1:
        raise CheckError(f"{path}:{line}: a wire {start} {end} lies outside the die")
    upright = ax == bx
    across, low, high = (ax, ay, by) if upright else (ay, ax, bx)
    edges, cuts = (grid.xs, grid.ys) if upright else (grid.ys, grid.xs)
    fixed = min(bisect.bisect_right(edges, across) - 1, len(edges) - 2)
    first = max(0, min(bisect.bisect_right(cuts, low) - 1, len(cuts) - 2))
    for k in range(first, len(cuts) - 1):
        if cuts[k] >= high:
            break
        part = min(high, cuts[k + 1]) - max(low, cuts[k])
        if part > 0:
            wires[(fixed, k) if upright else (k, fixed)] += part


# A DRAW
def gds_shapes(path):
    """(database unit in metres, [(x0, y0, x1, y1)] of every shape) of a flat GDS cut."""
    try:
        data = path.read_bytes()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error.strerror})") from None
    at, unit, shapes, cells, ended = 0, None, [], 0, False
    while at + 4 <= len(data):
        size, kind = struct.unpack_from(">HB", data, at)
        if size < 4 or at + size > len(data):
            raise CheckError(f"{path}: a damaged record at byte {at}")
        if kind == 0x10:  # XY
            values = struct.unpack_from(f">{(size - 4) // 4}i", data, at + 4)
            xs, ys = values[0::2], values[1::2]
            shapes.append((min(xs), min(ys), max(xs), max(ys)))
        elif kind == 0x03:  # UNITS: user unit, database unit in metres
            unit = gds_real(data[at + 12:at + 20])
        elif kind == 0x05:  # BGNSTR
            cells += 1
        elif kind in (0x0A, 0x0B):  # SREF, AREF
            raise CheckError(f"{path}: holds a cell reference; a cut is expected flat")
        elif kind == 0x04:  # ENDLIB
            ended = True
            break
        at += size
    if not ended or unit is None or cells != 1:
        raise CheckError(f"{path}: not a whole flat GDS of one cell")
    return unit, shapes


def gds_real(raw):
    """GDSII's eight-byte real."""
    sign, exponent = (-1 if raw[0] & 0x80 else 1), (raw[0] & 0x7F) - 64
    return sign * int.from_bytes(raw[1:], "big") / 2 ** 56 * 16.0 ** exponent


def place_window(grid, path):
    """The grid square of a cut: the one whose margin every shape but a stray tap touches."""
    unit, shapes = gds_shapes(path)
    if not shapes:
        raise CheckError(f"{path}: holds no shape")
    scale = 1e-6 / unit / grid.units  # GDS units per DEF unit
    margin = MARGIN_UM * grid.units
    lows = [round((x - margin) * scale) for x in grid.xs[:-1]], [round((y - margin) * scale) for y in grid.ys[:-1]]
    highs = [round((x + margin) * scale) for x in grid.xs[1:]], [round((y + margin) * scale) for y in grid.ys[1:]]
    touched = [[0] * (grid.lines + 1) for _ in range(grid.columns + 1)]
    for x0, y0, x1, y1 in shapes:
        i0, i1 = bisect.bisect_left(highs[0], x0), bisect.bisect_right(lows[0], x1)
        j0, j1 = bisect.bisect_left(highs[1], y0), bisect.bisect_right(lows[1], y1)
        if i0 < i1 and j0 < j1:
            touched[i0][j0] += 1
            touched[i1][j0] -= 1
            touched[i0][j1] -= 1
            touched[i1][j1] += 1
    counts = {}
    for i in range(grid.columns):
        for j in range(grid.lines):
            touched[i][j] += (touched[i - 1][j] if i else 0) + (touched[i][j - 1] if j else 0) \
                - (touched[i - 1][j - 1] if i and j else 0)
            counts[i, j] = touched[i][j]
    ranked = sorted(counts, key=lambda square: -counts[square])
    best, second = ranked[0], ranked[1]
    if len(shapes) - counts[best] > STRAY_SHAPES or counts[best] == counts[second]:
        raise CheckError(f"{path}: no one window fits its {len(shapes)} shapes "
                         f"(best {best} misses {len(shapes) - counts[best]}, next {second} misses {len(shapes) - counts[second]})")
    span = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes))
    return best, tuple(value / scale / grid.units for value in span)


def read_draw(folder, grid, def_hash):
    """A draw: seed, windows, markers by rule, raw markers in the cuts, seconds."""
    if not folder.is_dir():
        raise CheckError(f"{folder}: no such folder")
    seed_file = folder / "draw.txt"
    if not seed_file.is_file():
        raise CheckError(f"{seed_file}: missing; it names the draw's seed")
    seed = None
    for number, line in enumerate(seed_file.read_text().splitlines(), 1):
        if not (found := re.fullmatch(r"seed (\d+)", line.strip())):
            raise CheckError(f"{seed_file}:{number}: cannot read '{line}'")
        seed = int(found[1])
    if seed is None:
        raise CheckError(f"{seed_file}: names no seed")
    try:
        report = json.loads((folder / "report.json").read_text())
        drc = report["checks"]["drc"]
        inputs = report["inputs"]
    except OSError:
        raise CheckError(f"{folder}/report.json: missing") from None
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{folder}/report.json: cannot read it, or it holds no drc check") from None
    hashes = {name: value for name, value in inputs.items() if name.endswith(".def")}
    if not hashes or any(value != def_hash for value in hashes.values()):
        raise CheckError(f"{folder}: ran on another layout ({', '.join(f'{n} {v[:12]}' for n, v in hashes.items()) or 'no DEF'}), "
                         f"not on the DEF given, {def_hash[:12]}")
    notes = [found for note in drc.get("notes", []) if (found := NOTE.search(note))]
    cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not cuts:
        raise CheckError(f"{folder}/drc: no window list (no window*.gds)")
    if [path.name for path in cuts] != [f"window{k}.gds" for k in range(len(cuts))]:
        raise CheckError(f"{folder}/drc: the windows are not numbered 0 to {len(cuts) - 1}")
    ran, total = (int(notes[0][1]), int(notes[0][2])) if notes else (len(cuts), grid.total)
    if ran != len(cuts) or total != grid.total:
        raise CheckError(f"{folder}: the report says {ran} of {total} windows, and the folder holds {len(cuts)} cuts "
                         f"of a die of {grid.total}")
    # Sign-off counts the markers that touch a window. Those in rules that stock
    # blocks break too are listed and not judged; each judged rule is an item
    # rule/NAME of the check, and fails it.
    try:
        judged_rules = {item["name"][5:] for item in drc["items"] if item["name"].startswith("rule/")}
    except (KeyError, TypeError):
        raise CheckError(f"{folder}/report.json: the drc check's items cannot be read") from None
    markers, stock, boxes = Counter(), Counter(), []
    violations = folder / "drc" / "violations.txt"
    if not violations.is_file():
        raise CheckError(f"{violations}: missing")
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        if not (found := MARKER.match(line)):
            raise CheckError(f"{violations}:{number}: cannot read '{line}'")
        (markers if found[1] in judged_rules else stock)[found[1]] += 1
        boxes.append((violations, number, tuple(float(value) * grid.units for value in found.groups()[1:])))
    figures = report.get("figures", {})
    for name, count in (("drc_violations", markers), ("drc_stock_markers", stock)):
        if figures.get(name) != sum(count.values()):
            raise CheckError(f"{folder}: report.json gives {name} {figures.get(name)}, and violations.txt holds "
                             f"{sum(count.values())} such markers")
    windows, raw, spans = [], Counter(), set()
    for cut in cuts:
        square, span = place_window(grid, cut)
        if square in windows:
            raise CheckError(f"{cut}: window {square} drawn twice in one draw")
        windows.append(square)
        spans.add(span)
        for kind in (".log", ".lyrdb"):
            if not cut.with_suffix(kind).is_file():
                raise CheckError(f"{cut.with_suffix(kind)}: missing")
        if "DECK FINISHED" not in cut.with_suffix(".log").read_text(errors="replace"):
            raise CheckError(f"{cut.with_suffix('.log')}: the deck did not finish")
        try:
            items = ElementTree.parse(cut.with_suffix(".lyrdb")).getroot().findall("items/item")
        except ElementTree.ParseError as error:
            raise CheckError(f"{cut.with_suffix('.lyrdb')}: cannot read it ({error})") from None
        for item in items:
            raw[(item.findtext("category") or "?").strip("'\"")] += 1
    die = tuple(value / grid.units for value in (grid.x0, grid.y0, grid.x1, grid.y1))
    if any(any(abs(a - b) > 0.001 for a, b in zip(span, die)) for span in spans):
        raise CheckError(f"{folder}: the cuts span {sorted(spans)[0]} um, not the DEF's die {die}: another grid")
    for path, number, (x0, y0, x1, y1) in boxes:
        if not any(x1 >= grid.xs[i] and x0 <= grid.xs[i + 1] and y1 >= grid.ys[j] and y0 <= grid.ys[j + 1] for i, j in windows):
            raise CheckError(f"{path}:{number}: a marker outside the draw's windows")
    return {"folder": folder, "seed": seed, "windows": windows, "markers": markers, "stock": stock, "raw": raw,
            "status": drc.get("status", "?"), "seconds": drc.get("seconds")}


# THE TABLE
def share(wires, squares, total):
    return 100 * sum(wires[square] for square in squares) / total if total else 0.0


def rules_of(counts):
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"


def table(grid, wires, draws, def_path, def_hash, counted, supplies):
    total = sum(wires.values())
    lines = [f"layout {def_path}, sha256 {def_hash[:12]}",
             f"die: {grid.columns} x {grid.lines} = {grid.total} windows of {(grid.xs[1] - grid.xs[0]) / grid.units:.3f} x "
             f"{(grid.ys[1] - grid.ys[0]) / grid.units:.3f} um",
             f"signal wire: {total / grid.units:,.0f} um on {counted} nets of NETS ({supplies} supply nets left out)", ""]
    header = (f"{'seed':>5}  {'folder':<36} {'drc':<5} {'seconds':>7} {'windows':>7} {'new':>4} {'wire %':>6} "
              f"{'markers':>7} {'stock':>6} {'in cuts':>7}  rules of the markers")
    lines += [header, "-" * len(header)]
    union = set()
    for draw in draws:
        new = set(draw["windows"]) - union
        union |= new
        seconds = f"{draw['seconds']:.0f}" if isinstance(draw["seconds"], (int, float)) else "?"
        lines.append(f"{draw['seed']:>5}  {str(draw['folder']):<36} {draw['status']:<5} {seconds:>7} {len(draw['windows']):>7} "
                     f"{len(new):>4} {share(wires, draw['windows'], total):>6.1f} {sum(draw['markers'].values()):>7} "
                     f"{sum(draw['stock'].values()):>6} {sum(draw['raw'].values()):>7}  {rules_of(draw['markers'])}")
    lines += ["", "markers: those that sign-off counted in a rule that it judges (each fails the check); stock: those it",
              "counted in rules that stock blocks break too, which it does not judge; in cuts: every marker in the",
              "cuts' marker databases, margins included. Stock markers by rule:"]
    lines += [f"  seed {draw['seed']}: {rules_of(draw['stock'])}" for draw in draws]
    lines += ["", f"union: {len(union)} of the die's {grid.total} windows ({100 * len(union) / grid.total:.1f}%), "
                  f"{share(wires, union, total):.1f}% of the signal wire "
                  f"({sum(wires[square] for square in union) / grid.units:,.0f} of {total / grid.units:,.0f} um)"]
    left = sorted((square for square in wires if square not in union), key=lambda square: -wires[square])
    if left:
        lines.append(f"left out: {grid.total - len(union)} windows, {len(left)} of them with signal wire; the most in "
                     f"{left[0][0]},{left[0][1]} ({wires[left[0]] / grid.units:,.0f} um; the die's most: "
                     f"{max(wires.values()) / grid.units:,.0f} um)")
    lines += ["", "windows judged, by number of draws (column i from the west, line j from the south; '.' none):"]
    times = Counter(square for draw in draws for square in draw["windows"])
    lines.append("         " + "".join(str(i % 10) for i in range(grid.columns)))
    for j in reversed(range(grid.lines)):
        lines.append(f"  j={j:>2}  " + "".join(str(min(times[i, j], 9)) if times[i, j] else "." for i in range(grid.columns)))
    lines += ["", f"windows of each draw as i,j, in the deck's order (window0.gds first); the lower-left corner of i,j",
              f"is at {(grid.xs[1] - grid.xs[0]) / grid.units:.4f} i, {(grid.ys[1] - grid.ys[0]) / grid.units:.4f} j um "
              f"from the die's ({grid.x0 / grid.units:g}, {grid.y0 / grid.units:g}):"]
    for draw in draws:
        lines.append(f"  seed {draw['seed']}:")
        words = [f"{i},{j}" for i, j in draw["windows"]]
        for at in range(0, len(words), 16):
            lines.append("    " + " ".join(f"{word:<5}" for word in words[at:at + 16]).rstrip())
    return lines, union


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the layout's DEF that the draws judged")
    parser.add_argument("--table", type=Path, help="also write the table here")
    parser.add_argument("draws", type=Path, nargs="+", help="the --out folders of sign-off's drc runs")
    args = parser.parse_args()
    try:
        if not args.def_path.is_file():
            raise CheckError(f"{args.def_path}: no such DEF")
        def_hash = hashlib.sha256(args.def_path.read_bytes()).hexdigest()
        grid, wires, counted, supplies = read_def(args.def_path)
        draws = [read_draw(folder, grid, def_hash) for folder in args.draws]
        seeds = Counter(draw["seed"] for draw in draws)
        if twice := sorted(seed for seed, count in seeds.items() if count > 1):
            raise CheckError(f"seed {twice[0]} is given twice")
    except CheckError as error:
        print(f"drc draws: FAIL: {error}")
        return 1
    lines, union = table(grid, wires, draws, args.def_path, def_hash, counted, supplies)
    marked = [draw for draw in draws if draw["markers"] or draw["status"] != "pass"]
    lines.append("")
    if marked:
        lines.append("drc draws: FAIL: " + "; ".join(
            f"seed {draw['seed']}: drc {draw['status']}, {sum(draw['markers'].values())} markers counted, "
            f"{sum(draw['raw'].values())} in its cuts" for draw in marked))
    else:
        lines.append(f"drc draws: PASS: {len(draws)} draws, no marker; {len(union)} of {grid.total} windows judged")
    print("\n".join(lines))
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("\n".join(lines) + "\n")
    return 1 if marked else 0


if __name__ == "__main__":
    sys.exit(main())

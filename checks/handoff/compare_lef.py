#!/usr/bin/env python3
"""Compare a block's LEF abstract with a reference abstract of the same macro:
outline, signal pins and their shapes, and the supply straps."""

import argparse
import collections
import decimal
import sys

SUPPLY_USES = ("POWER", "GROUND")


class CompareError(Exception):
    pass


def number(path, line_number, word):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise CompareError(f"{path}:{line_number}: not a number: {word}") from None


# LEF READER
# Every line must be one that the reader knows, so that a shape it cannot
# read (a polygon, a via) fails the comparison instead of passing unseen.
def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}") from None

    macros = {}
    macro = pin = layer = None
    block = None  # UNITS, PORT or OBS while inside one
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        def fail(reason="cannot parse"):
            raise CompareError(f"{path}:{line_number}: {reason}: {line.strip()}")

        def statement(count):
            if len(words) != count + 2 or words[-1] != ";":
                fail()
            return words[1:-1]

        keyword = words[0]
        if block == "UNITS":
            if words == ["END", "UNITS"]:
                block = None
            elif keyword == "DATABASE":
                statement(2)
            else:
                fail()
        elif block in ("PORT", "OBS"):
            if words == ["END"]:
                block = None
            elif keyword == "LAYER":
                layer = statement(1)[0]
            elif keyword == "RECT":
                values = [number(path, line_number, word) for word in statement(4)]
                if layer is None:
                    fail("rectangle before any layer")
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                target = pin["shapes"] if block == "PORT" else macro["blockages"]
                target.append((layer, box))
            elif keyword == "CLASS" and block == "PORT":
                statement(1)
            else:
                fail()
        elif pin is not None:
            if keyword == "END":
                if len(words) != 2 or words[1] != pin["name"]:
                    fail()
                pin = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = statement(1)[0]
            elif words == ["PORT"]:
                block = "PORT"
                layer = None
            else:
                fail()
        elif macro is not None:
            if keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    fail("pin given twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shape": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words == ["OBS"]:
                block = "OBS"
                layer = None
            elif keyword == "SIZE":
                values = statement(3)
                if values[1] != "BY":
                    fail()
                macro["size"] = (number(path, line_number, values[0]), number(path, line_number, values[2]))
            elif keyword == "ORIGIN":
                macro["origin"] = tuple(number(path, line_number, word) for word in statement(2))
            elif keyword in ("CLASS", "SYMMETRY", "SITE"):
                if len(words) < 3 or words[-1] != ";":
                    fail()
            elif keyword == "FOREIGN":
                if len(words) not in (3, 5, 6) or words[-1] != ";":
                    fail()
            else:
                fail()
        elif keyword == "MACRO" and len(words) == 2:
            if words[1] in macros:
                fail("macro given twice")
            macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "blockages": []}
            macros[words[1]] = macro
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";" and len(words) == 3:
            continue
        elif words == ["UNITS"]:
            block = "UNITS"
        elif words == ["END", "LIBRARY"]:
            continue
        else:
            fail()
    if block or pin is not None or macro is not None:
        raise CompareError(f"{path}: ends inside a {block or ('pin' if pin is not None else 'macro')}")
    if len(macros) != 1:
        raise CompareError(f"{path}: {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise CompareError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


# COMPARISON
def text_of(box):
    return "(" + " ".join(str(value) for value in box) + ")"


def compare_shapes(owner, noun, reference, current):
    """Misses between two lists of (layer, box), by layer."""
    misses = []
    layers = sorted({layer for layer, _ in reference} | {layer for layer, _ in current})
    for layer in layers:
        lost = collections.Counter(box for each, box in reference if each == layer)
        gained = collections.Counter(box for each, box in current if each == layer)
        lost, gained = lost - gained, gained - lost
        lost = sorted(lost.elements())
        gained = sorted(gained.elements())
        while lost and gained:
            misses.append(f"{owner}: {noun} on {layer} moved from {text_of(lost.pop(0))} to {text_of(gained.pop(0))}")
        for box in lost:
            misses.append(f"{owner}: {noun} on {layer} at {text_of(box)} is missing")
        for box in gained:
            misses.append(f"{owner}: {noun} on {layer} at {text_of(box)} is added")
    return misses


def compare(reference, current):
    misses = []
    if reference["name"] != current["name"]:
        misses.append(f"macro {current['name']}, reference {reference['name']}")
    for field in ("size", "origin"):
        if reference[field] != current[field]:
            misses.append(f"{field.upper()} {text_of(current[field])}, reference {text_of(reference[field])}")

    for name in sorted(set(reference["pins"]) - set(current["pins"])):
        misses.append(f"{name}: pin is missing")
    for name in sorted(set(current["pins"]) - set(reference["pins"])):
        misses.append(f"{name}: pin is added")
    counts = collections.Counter()
    for name in sorted(set(reference["pins"]) & set(current["pins"])):
        old, new = reference["pins"][name], current["pins"][name]
        for field in ("direction", "use", "shape"):
            if old[field] != new[field]:
                misses.append(f"{name}: {field.upper()} {new[field]}, reference {old[field]}")
        supply = old["use"] in SUPPLY_USES
        misses += compare_shapes(name, "strap" if supply else "shape", old["shapes"], new["shapes"])
        counts["straps" if supply else "shapes"] += len(old["shapes"])
        counts["supplies" if supply else "pins"] += 1
    return misses, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract that the block must match")
    parser.add_argument("lef", help="LEF abstract of the block")
    options = parser.parse_args()
    try:
        reference = read_lef(options.reference)
        current = read_lef(options.lef)
    except CompareError as error:
        print(f"compare_lef: {error}", file=sys.stderr)
        return 1
    misses, counts = compare(reference, current)
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"compare_lef: {options.lef} against {options.reference}: {len(misses)} misses")
        return 1
    width, height = reference["size"]
    print(f"compare_lef: {options.lef} matches {options.reference}: outline {width} x {height} um, "
          f"{counts['pins']} signal pins with {counts['shapes']} shapes, "
          f"{counts['straps']} straps on {counts['supplies']} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())

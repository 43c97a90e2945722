#!/usr/bin/env python3
"""Check the LEF abstract against the routed DEF and the interface's pin table."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import layout_settings  # noqa: E402

EDGES = ("north", "south", "east", "west")
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EPSILON = 0.0005


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def read_settings(paths):
    try:
        return layout_settings.require(layout_settings.read(paths), ("pin_hor_layer", "pin_ver_layer"), paths)
    except layout_settings.SettingsError as error:
        raise CheckError(str(error)) from None


# {port bit: (direction, edge)} from the interface's port table
def read_interface(path):
    ports = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 4 and words[1] in DIRECTIONS and words[2].isdigit():
            edge = next((word for word in words[3:5] if word in EDGES), None)
            if edge is None:
                raise CheckError(f"{path}: port {words[0]} has no edge")
            width = int(words[2])
            names = [words[0]] if width == 1 else [f"{words[0]}[{bit}]" for bit in range(width)]
            for name in names:
                ports[name] = (DIRECTIONS[words[1]], edge)
    if not ports:
        raise CheckError(f"{path}: no port table")
    return ports


def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
    if not size or not kind:
        raise CheckError(f"{path}: no SIZE or CLASS")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
                elif words and words[0] not in ("CLASS",):
                    raise CheckError(f"{path}: pin {pin} has a shape this check can't read: {line.strip()}")
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    blockages = {}
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            blockages.setdefault(layer, []).append(tuple(round(float(value), 3) for value in words[1:5]))
        elif words:
            raise CheckError(f"{path}: a blockage this check can't read: {line.strip()}")
    return {"name": name, "class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "blockages": blockages}


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))

    def microns(values):
        return tuple(round(int(value) / scale, 3) for value in values)

    pins = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place or place.group(3) != "N":
            raise CheckError(f"{path}: pin {name} is not placed upright")
        x, y = (int(value) for value in place.groups()[:2])
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            lx, ly, ux, uy = (int(value) for value in corners)
            shapes.append((layer, microns((x + lx, y + ly, x + ux, y + uy))))
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}

    routed = set()
    for section_name in ("NETS", "SPECIALNETS"):
        body = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
        if body:
            routed.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+|Pad)\b", body.group(1)))
    supply_shapes = {}
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in re.split(r";\s*\n", body.group(1) if body else ""):
        head = re.match(r"\s*- (\S+)", entry)
        if not head or head.group(1) not in SUPPLIES:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            half = int(width) // 2
            if x1 == x2:
                box = (int(x1) - half, min(int(y1), int(y2)), int(x1) + half, max(int(y1), int(y2)))
            elif y1 == y2:
                box = (min(int(x1), int(x2)), int(y1) - half, max(int(x1), int(x2)), int(y1) + half)
            else:
                raise CheckError(f"{path}: {head.group(1)} has a diagonal stripe")
            supply_shapes.setdefault(head.group(1), set()).add((layer, microns(box)))
    return {"die": microns(die.groups()), "pins": pins, "routed_layers": routed, "supply_shapes": supply_shapes}


def edge_of(box, width, height):
    lx, ly, ux, uy = box
    touching = [name for name, hit in (("west", lx <= EPSILON), ("east", ux >= width - EPSILON),
                                       ("south", ly <= EPSILON), ("north", uy >= height - EPSILON)) if hit]
    return touching[0] if len(touching) == 1 else None


def check(lef, design, interface, settings):
    misses = []
    width, height = lef["size"]
    die = design["die"]
    if lef["class"] != "BLOCK":
        misses.append(f"class {lef['class']}, not BLOCK")
    if abs(width - (die[2] - die[0])) > EPSILON or abs(height - (die[3] - die[1])) > EPSILON:
        misses.append(f"size {width} x {height} um, die {die[2] - die[0]} x {die[3] - die[1]} um")
    layer_of = {"north": settings["pin_ver_layer"], "south": settings["pin_ver_layer"],
                "east": settings["pin_hor_layer"], "west": settings["pin_hor_layer"]}

    signal_pins = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(interface) - signal_pins):
        misses.append(f"{name}: in the pin table, not in the LEF")
    for name in sorted(signal_pins - set(interface)):
        misses.append(f"{name}: in the LEF, not in the pin table")
    for name in sorted(signal_pins & set(interface)):
        pin = lef["pins"][name]
        direction, edge = interface[name]
        if pin["direction"] != direction:
            misses.append(f"{name}: LEF direction {pin['direction']}, pin table {direction}")
        if len(pin["shapes"]) != 1:
            misses.append(f"{name}: {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        found = edge_of(box, width, height)
        if found != edge or layer != layer_of[edge]:
            misses.append(f"{name}: on {found or 'no single'} edge in {layer}, pin table says {edge} in {layer_of[edge]}")
        routed = design["pins"].get(name)
        if routed is None:
            misses.append(f"{name}: not a pin of the routed DEF")
        elif routed["shapes"] != pin["shapes"]:
            misses.append(f"{name}: LEF {layer} {box}, routed DEF {routed['shapes']}")
        elif routed["direction"] != direction:
            misses.append(f"{name}: routed DEF direction {routed['direction']}")

    supply_layers = set()
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            misses.append(f"{name}: no {use} pin in the LEF")
            continue
        shapes = set(pin["shapes"])
        layers = {layer for layer, _ in shapes}
        supply_layers |= layers
        grid = {shape for shape in design["supply_shapes"].get(name, set()) if shape[0] in layers}
        if layers != {"M9"}:
            misses.append(f"{name}: pin shapes on {', '.join(sorted(layers)) or 'no layer'}, not M9")
        if shapes != grid or not grid:
            misses.append(f"{name}: {len(shapes)} LEF shapes, {len(grid)} straps of the grid on "
                          f"{', '.join(sorted(layers))}, {len(shapes ^ grid)} differ")
        routed = design["pins"].get(name)
        if routed is None or set(routed["shapes"]) != shapes:
            misses.append(f"{name}: LEF shapes differ from the routed DEF's pin")

    # The supply pins' layer is blocked too, so that the DSP's own straps on
    # it stay off the block.
    whole = (0.0, 0.0, round(width, 3), round(height, 3))
    for layer in sorted(design["routed_layers"] | supply_layers):
        if whole not in lef["blockages"].get(layer, []):
            misses.append(f"{layer}: carries the block's wires, not blocked over the whole block")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the LEF abstract")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--interface", required=True, help="document with the port table")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings with the pin layers: the common file, then the level's own")
    options = parser.parse_args()
    try:
        lef = read_lef(options.lef)
        misses = check(lef, read_def(options.design), read_interface(options.interface),
                       read_settings(options.settings))
    except CheckError as error:
        print(f"check_lef: {error}", file=sys.stderr)
        return 1
    for miss in misses:
        print(f"MISS: {miss}")
    pins = sum(1 for pin in lef["pins"].values() if pin["use"] == "SIGNAL")
    print(f"check_lef: {options.lef}: {pins} signal pins, blockages on {' '.join(sorted(lef['blockages']))}, "
          f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

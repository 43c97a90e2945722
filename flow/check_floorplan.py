#!/usr/bin/env python3
"""Check a placed layout against the floorplan, pin and scan rules."""

import argparse
import re
import sys
from collections import defaultdict

import layout_settings

ORIENT = {("west", "lower"): "N", ("west", "upper"): "FS", ("east", "lower"): "FN", ("east", "upper"): "S"}
# Read data toward the midline turns every macro of a split stack over.
TURNED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
MACRO_Y_ROWS = 8
EDGE_NAMES = {"south", "north", "east", "west"}
CLOCK_PIN_REACH = 3.0
ESTIMATE_REACH = 25.0
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
PASS_DEPTH = 8


class CheckError(Exception):
    pass


def read_settings(paths):
    try:
        found = layout_settings.read(paths)
        settings = layout_settings.require(found, (
            "die_width", "die_height", "utilization", "aspect", "macro_halo", "south_corridor", "scan_chains",
            "scan_balance", "signal_layers", "spare_prefix", "macro_stack", "macro_columns"), paths)
        if settings["macro_stack"] not in ("centred", "split"):
            raise CheckError(f"macro_stack {settings['macro_stack']} is neither centred nor split")

        # The floorplan turns macros for their read data only in split stacks.
        settings["sram_data_side"] = "ends"
        if settings["macro_stack"] == "split":
            settings.update(layout_settings.require(found, ("north_corridor", "sram_data_side"), paths))
        else:
            settings["north_corridor"] = settings["south_corridor"]
        if settings["sram_data_side"] not in ("ends", "midline"):
            raise CheckError(f"sram_data_side {settings['sram_data_side']} is neither ends nor midline")

        settings["centred_macros"] = ""
        settings["island_side"] = "midline"
        settings["island_lift"] = "0.0"
        if "centred_macros" in found:
            settings.update(layout_settings.require(found, ("centred_macros", "island_side"), paths))
        if "island_lift" in found:
            settings.update(layout_settings.require(found, ("island_lift",), paths))
        if settings["island_side"] not in ("south", "midline"):
            raise CheckError(f"island_side {settings['island_side']} is neither south nor midline")
        settings["plan"] = macro_plan(settings)
    except layout_settings.SettingsError as error:
        raise CheckError(str(error)) from None
    return settings


def macro_plan(settings):
    """Each wrapper's facing and place in its stack (lower, upper or single),
    from the level's macro columns."""
    columns = layout_settings.words_of(settings["macro_columns"])
    if not columns or len(columns) % 4:
        raise CheckError("macro_columns is no list of x, facing, lower and upper wrapper")
    singles = set(layout_settings.words_of(settings["centred_macros"]))
    plan = {}
    for _, facing, lower, upper in zip(*[iter(columns)] * 4):
        if facing not in ("east", "west"):
            raise CheckError(f"macro_columns: facing {facing} is neither east nor west")
        for wrapper, position in ((lower, "lower"), (upper, "upper")):
            if not wrapper:
                continue
            if wrapper in plan:
                raise CheckError(f"macro_columns names {wrapper} twice")
            plan[wrapper] = (facing, "single" if wrapper in singles else position)
    if singles - set(plan):
        raise CheckError(f"centred_macros {sorted(singles - set(plan))} are in no macro column")
    return plan


def expected_orient(settings, facing, position):
    if position == "single":
        return ORIENT[(facing, "lower")]
    orient = ORIENT[(facing, position)]
    if settings["macro_stack"] == "split" and settings["sram_data_side"] == "midline":
        orient = TURNED[orient]
    return orient


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                    macros[name]["pins"][pin] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros or not sites:
        raise CheckError("no LEF macros or sites read")
    return macros, sites


def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special_layers": defaultdict(set)}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups()[1:])
        if row.group(1) not in sites:
            raise CheckError(f"{path}: no LEF for site {row.group(1)}")
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, sites[row.group(1)][1]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "special": special,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        if "- PLACEMENT" in entry:
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                design["blockages"].append(tuple(int(value) / scale for value in rect.groups()))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS")
    design["routed_layers"] = set()
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        design["nets"][match.group(1).replace("\\", "")] = connections
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", entry))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            use = re.search(r"\+ USE (\S+)", entry)
            design["special_layers"][(match.group(1), use.group(1) if use else "")].update(
                re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+|Pad)", entry))
    return design


def core_box(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] + row[3] for row in design["rows"]))


def placed_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def wrapper_of(name):
    match = re.search(r"(CAP\d|WS\d|TW\d)\W.*u_ram", name)
    return match.group(1) if match else None


def read_edges(path):
    edges = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[1] in ("in", "out") and words[2].isdigit():
                edge = words[4] if words[4] in EDGE_NAMES else words[3]
                if edge in EDGE_NAMES:
                    edges[words[0]] = edge
    if not edges:
        raise CheckError(f"{path}: no port table")
    return edges


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)


def check_outline(check, design, floorplan, settings, lef):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    fixed = float(settings["die_width"]), float(settings["die_height"])
    check.expect(abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
                 f"die {width:.3f} x {height:.3f} um, not the fixed {fixed[0]:.3f} x {fixed[1]:.3f} um")
    aspect = float(settings["aspect"])
    check.expect(abs(width / height - aspect) <= 0.02, f"aspect {width / height:.3f}, not {aspect} +/- 0.02")

    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"].values():
        master = lef.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / core_area
    target = float(settings["utilization"])
    check.expect(abs(utilization - target) <= 0.01, f"utilization at the floorplan {100 * utilization:.1f}%, not {100 * target:.0f} +/- 1%")
    return utilization, width / height


def check_macros(check, design, settings, lef):
    core = core_box(design)
    middle = (core[1] + core[3]) / 2
    halo = float(settings["macro_halo"])
    south = core[1] + float(settings["south_corridor"])
    north = core[3] - float(settings["north_corridor"])
    split = settings["macro_stack"] == "split"
    macro_y_step = MACRO_Y_ROWS * min(row[3] for row in design["rows"])
    plan = settings["plan"]
    boxes = {}
    for name, component in design["components"].items():
        wrapper = wrapper_of(name)
        if not wrapper:
            continue
        box = placed_box(component, lef)
        boxes[wrapper] = box
        check.expect(component["status"] in ("FIXED", "FIRM", "PLACED"), f"{wrapper} is not placed")
        check.expect(box[0] >= core[0] and box[2] <= core[2] and box[1] >= south - 1e-6 and box[3] <= core[3],
                     f"{wrapper} lies outside the core or in the south corridor")
        check.expect(box[3] <= north + 1e-6, f"{wrapper} lies in the north corridor")
        if wrapper not in plan:
            continue
        facing, position = plan[wrapper]
        expected = expected_orient(settings, facing, position)
        check.expect(component["orient"] == expected, f"{wrapper} ({position}, facing {facing}) is {component['orient']}, not {expected}")

        # place in its stack
        centre = (box[1] + box[3]) / 2
        if position == "lower":
            check.expect(centre < middle, f"{wrapper} is a lower macro above the midline")
        elif position == "upper":
            check.expect(centre > middle, f"{wrapper} is an upper macro below the midline")
        elif settings["island_side"] == "south":
            lift = float(settings["island_lift"])
            check.expect(lift - 1e-6 <= box[1] - south < lift + macro_y_step,
                         f"{wrapper} stands {box[1] - south:.2f} um above the south end, not {lift:.2f} um")
        else:
            check.expect(abs(centre - middle) <= macro_y_step / 2 + 1e-6, f"{wrapper} is {abs(centre - middle):.2f} um off the midline")

        # The clock pin is near the midline in a centred stack, on the edge
        # toward the midline in a split stack with its read data at the ends,
        # and at the core's edge with its read data toward the midline. A
        # single macro is never turned over, so its clock pin is on its north
        # edge.
        clock = lef[component["master"]]["pins"].get("clk")
        if clock:
            pin_y = (clock[1] + clock[3]) / 2
            if component["orient"] in ("FS", "S"):
                pin_y = lef[component["master"]]["size"][1] - pin_y
            pin_y += component["y"]
            if position == "single":
                target, place = box[3], "its north edge"
            elif not split:
                target, place = middle, "the midline"
            elif settings["sram_data_side"] == "ends":
                target, place = box[3] if position == "lower" else box[1], "its edge toward the midline"
            else:
                target, place = (south, "the core's south edge") if position == "lower" else (north, "the core's north edge")
            check.expect(abs(pin_y - target) <= CLOCK_PIN_REACH, f"{wrapper} clock pin at y {pin_y:.2f}, {abs(pin_y - target):.2f} um off {place}")

        covered = any(block[0] <= box[0] - halo + 1e-3 and block[1] <= box[1] - halo + 1e-3 and
                      block[2] >= box[2] + halo - 1e-3 and block[3] >= box[3] + halo - 1e-3
                      for block in design["blockages"])
        check.expect(covered, f"{wrapper} has no placement blockage of {halo} um around it")

    check.expect(set(boxes) == set(plan), f"macros found: {sorted(boxes)}, planned: {sorted(plan)}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            check.expect(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]), f"{first} overlaps {second}")

    # the channel that a split stack leaves at the midline
    channel = None
    if split:
        lower = [boxes[name][3] for name, (_, position) in plan.items() if position == "lower" and name in boxes]
        upper = [boxes[name][1] for name, (_, position) in plan.items() if position == "upper" and name in boxes]
        channel = (max(lower, default=core[1]), min(upper, default=core[3]))
        check.expect(channel[0] + halo <= middle <= channel[1] - halo,
                     f"the channel between lower and upper macros, y {channel[0]:.2f} to {channel[1]:.2f}, "
                     f"does not hold the midline {middle:.2f} clear of the keep-outs")

    # region order west to east
    def span(group):
        members = [boxes[name] for name in group if name in boxes]
        return (min(box[0] for box in members), max(box[2] for box in members)) if members else (0, 0)
    order = [span(["CAP0", "CAP1", "CAP2", "CAP3", "CAP4"]), span(["WS0", "WS1", "WS2", "WS3"]),
             span(["TW0", "TW1", "TW2", "TW3"]), span(["WS4", "WS5", "WS6", "WS7"])]
    for west, east in zip(order, order[1:]):
        check.expect(west[1] <= east[0], "macro regions are out of order west to east")

    # keep-outs hold no cell
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell = placed_box(component, lef)
        for wrapper, box in boxes.items():
            if cell[0] < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < cell[2] and cell[1] < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < cell[3]:
                check.expect(False, f"{name} lies in the keep-out of {wrapper}")
    return boxes, channel


def check_pins(check, design, edges, settings):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    allowed = layer_range(settings["signal_layers"])
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        port = name.split("[")[0]
        if port not in edges:
            check.expect(False, f"port {name} is not in the interface table")
            continue
        if pin["x"] is None:
            check.expect(False, f"port {name} is not placed")
            continue
        side = {abs(pin["x"] - die[0]): "west", abs(die[2] - pin["x"]): "east",
                abs(pin["y"] - die[1]): "south", abs(die[3] - pin["y"]): "north"}
        edge = side[min(side)]
        check.expect(edge == edges[port], f"port {name} on the {edge} edge, not {edges[port]}")
        check.expect(pin["layer"] in allowed, f"port {name} on {pin['layer']}")
        if port in ("clk", "rst_n"):
            check.expect(pin["x"] < die[0] + 0.15 * (die[2] - die[0]), f"port {name} is not at the west end")
        if port.startswith("estimate_"):
            check.expect(abs(pin["y"] - middle) <= ESTIMATE_REACH, f"port {name} is {abs(pin['y'] - middle):.1f} um off the midline")


def layer_range(text):
    match = re.match(r"M(\d+)-M(\d+)$", text)
    if not match:
        raise CheckError(f"signal layers {text} are no range")
    return {f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)}


def check_layers(check, design, settings):
    allowed = layer_range(settings["signal_layers"])
    check.expect(allowed <= {f"M{index}" for index in range(1, 8)}, f"signal layers {settings['signal_layers']} reach beyond M1-M7")
    stray = design["routed_layers"] - allowed
    check.expect(not stray, f"signal wires on {sorted(stray)}")
    for (net, use), layers in design["special_layers"].items():
        check.expect(use in ("POWER", "GROUND"), f"special net {net} ({use}) is no supply")


def check_scan(check, design, settings):
    components = design["components"]
    loads = defaultdict(list)
    driver_net = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
            else:
                loads[net].append((inst, pin))
    for name, pin in design["pins"].items():
        port_net.setdefault(name, pin["net"])
    for net, connections in loads.items():
        for inst, pin in connections:
            if pin in ("QN", "Y") and inst in components:
                driver_net[inst] = net

    # spare flops stay plain and on no chain
    spare = settings["spare_prefix"]
    flops = {name for name, component in components.items()
             if component["master"].startswith("SDFH") and not name.startswith(spare)}
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", component["master"]) and not name.startswith(spare)]
    check.expect(not plain, f"{len(plain)} registers are no scan flops, such as {plain[:3]}")
    chains = int(settings["scan_chains"])
    out_nets = {port_net.get(f"scan_out[{index}]"): index for index in range(chains)}
    def next_hop(net):
        """SI pins and scan ports behind a net, through buffers and inverters."""
        found, ports, visited, layer = [], [], {net}, [net]
        for _ in range(PASS_DEPTH):
            following = []
            for current in layer:
                if current in out_nets:
                    ports.append(out_nets[current])
                for inst, pin in loads.get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if pin == "SI" and inst in flops:
                        found.append(inst)
                    elif PASS_THROUGH.match(master) and driver_net.get(inst) not in visited | {None}:
                        visited.add(driver_net[inst])
                        following.append(driver_net[inst])
            if found or ports:
                break
            layer = following
        return found, ports

    lengths = []
    seen = set()
    for index in range(chains):
        net = port_net.get(f"scan_in[{index}]")
        length = 0
        while True:
            found, ports = next_hop(net)
            if len(found) + len(ports) != 1:
                check.expect(False, f"chain {index} after {length} flops reaches {len(found)} SI pins and scan ports {ports}")
                break
            if ports:
                check.expect(ports[0] == index and length > 0, f"chain {index} from scan_in[{index}] ends at scan_out[{ports[0]}]")
                break
            flop = found[0]
            if flop in seen:
                check.expect(False, f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = driver_net.get(flop)
        lengths.append(length)
    check.expect(seen == flops, f"{len(flops - seen)} scan flops are on no chain")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= float(settings["scan_balance"]), f"chains of {min(lengths)} to {max(lengths)} flops differ by {100 * spread:.1f}%")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings (Tcl): the common file, then the level's own")
    parser.add_argument("--interface", required=True, help="the interface specification, for the pin edges")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    check = Checker()
    try:
        settings = read_settings(arguments.settings)
        lef, sites = read_lef(arguments.lef)
        edges = read_edges(arguments.interface)
        floorplan = read_def(arguments.floorplan, sites)
        design = read_def(arguments.placed, sites)
        utilization, aspect = check_outline(check, design, floorplan, settings, lef)
        boxes, channel = check_macros(check, design, settings, lef)
        check_pins(check, design, edges, settings)
        check_layers(check, design, settings)
        lengths = check_scan(check, design, settings)
    except (OSError, CheckError, KeyError, ValueError, TypeError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1

    print(f"utilization at the floorplan {100 * utilization:.1f}%, aspect {aspect:.3f}")
    stack = f"{settings['macro_stack']} stacks, read data at the {settings['sram_data_side']}"
    if channel:
        stack += f", channel from y {channel[0]:.2f} to {channel[1]:.2f} um"
    print(f"macros: {len(boxes)} of {len(settings['plan'])} planned, {stack}")
    print(f"scan chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops")
    for miss in check.misses[:50]:
        print(f"MISS: {miss}")
    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

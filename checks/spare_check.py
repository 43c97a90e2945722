#!/usr/bin/env python3
"""Check the spare-cell clusters of a placed or routed layout against the
spare settings of the flow: names, recipe, tie-offs, outputs, scan chains,
agreement with the netlist, placement and reach."""

import math
import pathlib
import re
import sys
from collections import Counter, defaultdict

import design_files

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
import layout_settings  # noqa: E402

# The bound on a cell's distance from its cluster's centre is half the
# cluster's length in one row plus this room. In one row the centres lie
# within about 3.5 um of their mean, and the room lets the legalizer shift a
# cell by a few sites or a row.
SPREAD_ROOM = 2.0
# how far a cluster's legalized centre may stand from its corridor spot
CORRIDOR_SPOT_ROOM = 3.0
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
CONSTANT = re.compile(r"^\d*'[bB][01]$")
SETTINGS = ("spare_prefix", "spare_cluster", "spare_tie", "spare_tie_fanout", "spare_reach",
            "spare_clusters", "macro_halo", "south_corridor")


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(paths):
    """The spare settings, read from the common file and the level's own. A
    bad value is named by its file and line."""
    try:
        found = layout_settings.read(paths)
    except layout_settings.SettingsError as error:
        raise CheckError(str(error)) from None
    settings = {}
    for name in SETTINGS:
        if name not in found:
            raise CheckError(f"{layout_settings.described(paths)}: no setting {name}")
        settings[name] = found[name]
    # a split stack may have a corridor of its own at the north end
    north = found.get("north_corridor", found["south_corridor"])
    # spots inside a corridor that the level sets aside for clusters
    spots = []
    if "spare_corridor_clusters" in found:
        value, path, line = found["spare_corridor_clusters"]
        pairs = re.findall(r"\{\s*([-0-9.]+)\s+([-0-9.]+)\s*\}", value)
        if not pairs or re.sub(r"\{\s*[-0-9.]+\s+[-0-9.]+\s*\}", "", value).strip(" {}\n") :
            raise CheckError(f"{path}:{line}: cannot parse spare_corridor_clusters '{value.strip()}' (x y pairs)")
        spots = [(float(x), float(y)) for x, y in pairs]

    def number_of(name, kind, setting=None):
        value, path, line = setting or settings[name]
        try:
            result = kind(value.strip())
        except ValueError:
            wanted = "a whole number" if kind is int else "a number"
            raise CheckError(f"{path}:{line}: {name} '{value.strip()}' is not {wanted}") from None
        if result < 0 or result == 0 and name.startswith("spare_"):
            raise CheckError(f"{path}:{line}: {name} {result} is out of range")
        return result

    prefix, path, line = settings["spare_prefix"]
    if not re.fullmatch(r"[A-Za-z_]\w*", prefix.strip()):
        raise CheckError(f"{path}:{line}: spare_prefix '{prefix}' is no plain name")
    tie, path, line = settings["spare_tie"]
    if not re.fullmatch(r"\w+", tie.strip()):
        raise CheckError(f"{path}:{line}: spare_tie '{tie}' is no cell name")

    recipe = {}
    body, path, first = settings["spare_cluster"]
    for offset, text in enumerate(body.split("\n")):
        fields = text.split()
        if not fields:
            continue
        where = f"{path}:{first + offset}"
        if len(fields) != 3 or not re.fullmatch(r"[a-z][a-z0-9]*", fields[0]) or not fields[2].isdigit() \
                or int(fields[2]) == 0:
            raise CheckError(f"{where}: cannot parse the cluster line '{text.strip()}' (kind master count)")
        if fields[0] in recipe or fields[0] == "tie":
            raise CheckError(f"{where}: kind {fields[0]} is taken")
        recipe[fields[0]] = (fields[1], int(fields[2]))
    if not recipe:
        raise CheckError(f"{path}:{first}: spare_cluster lists no cells")

    return {
        "prefix": prefix.strip(),
        "recipe": recipe,
        "tie": tie.strip(),
        "fanout": number_of("spare_tie_fanout", int),
        "reach": number_of("spare_reach", float),
        "clusters": number_of("spare_clusters", int),
        "halo": number_of("macro_halo", float),
        "corridor": number_of("south_corridor", float),
        "north_corridor": number_of("north_corridor", float, north),
        "corridor_spots": spots,
    }


# LEF
def read_lefs(paths):
    """Master to class, size and signal pins with their directions."""
    macros = {}
    for path in paths:
        name = macro = pin = None
        for number, line in enumerate(design_files.read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, pin = words[1], None
                macro = macros[name] = {"class": None, "size": None, "pins": {}, "where": f"{path}:{number}"}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                if macro["class"] is None or macro["size"] is None:
                    raise CheckError(f"{macro['where']}: macro {name} has no CLASS or SIZE")
                name = macro = pin = None
            elif pin is None and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                if macro["pins"][pin]["direction"] is None:
                    raise CheckError(f"{path}:{number}: pin {pin} of {name} has no DIRECTION")
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                macro["pins"][pin][words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
        if macro is not None:
            raise CheckError(f"{macro['where']}: macro {name} has no END")
    if not macros:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return macros


def signal_pins(macro, direction):
    return [pin for pin, info in macro["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


# DEF
def def_section(text, path, keyword, required=True):
    """Declared count, body, and the line the body starts on."""
    match = re.search(rf"^{keyword}\s+(\d+)\s*;[ \t]*$(.*?)^END {keyword}\b", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"{path}: no {keyword} section")
        return 0, "", 0
    return int(match.group(1)), match.group(2), text.count("\n", 0, match.start(2)) + 1


def statements(body, first_line):
    """The statements of a section, each with the line it starts on."""
    line = first_line
    for chunk in body.split(";"):
        stripped = chunk.lstrip()
        if stripped:
            yield line + chunk.count("\n", 0, len(chunk) - len(stripped)), stripped.rstrip()
        line += chunk.count("\n")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(head, where):
    """The ( instance pin ) pairs of a net's head, before its first option."""
    pairs = CONNECTION.findall(head)
    if CONNECTION.sub("", head).strip():
        raise CheckError(f"{where}: cannot parse the connections '{head[:100]}'")
    return [(design_files.plain(instance), pin) for instance, pin in pairs]


def read_def(path, prefix):
    text = design_files.read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    layout = {"path": path, "components": {}, "blockages": [], "nets": {}, "rails": {}, "special": set()}

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise CheckError(f"{path}: no ROW")
    row_pitch = sorted({row[1] for row in rows})
    height = min((b - a for a, b in zip(row_pitch, row_pitch[1:])), default=0.27)
    layout["core"] = (min(row[0] for row in rows), min(row[1] for row in rows),
                      max(row[2] for row in rows), max(row[1] for row in rows) + height)

    # components
    declared, body, first = def_section(text, path, "COMPONENTS")
    for line, statement in statements(body, first):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match or match.group(2).startswith("+"):
            raise CheckError(f"{path}:{line}: cannot parse component '{statement[:100]}'")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not place and re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\b", match.group(3)):
            raise CheckError(f"{path}:{line}: cannot parse the placement of '{statement[:100]}'")
        layout["components"][design_files.plain(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "line": line,
        }
    if len(layout["components"]) != declared:
        raise CheckError(f"{path}:{first - 1}: COMPONENTS declares {declared} and lists {len(layout['components'])}")

    # placement blockages
    _, body, first = def_section(text, path, "BLOCKAGES", required=False)
    for line, statement in statements(body, first):
        if not statement.startswith("- PLACEMENT"):
            continue
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rects:
            raise CheckError(f"{path}:{line}: cannot parse the blockage '{statement[:100]}'")
        kind = "soft" if re.search(r"\+\s*SOFT\b", statement) else \
            "partial" if re.search(r"\+\s*PARTIAL\b", statement) else "hard"
        for rect in rects:
            box = tuple(int(value) / scale for value in rect)
            layout["blockages"].append((kind, (min(box[0], box[2]), min(box[1], box[3]),
                                               max(box[0], box[2]), max(box[1], box[3])), line))

    # supplies, with every spare pin named on them
    _, body, first = def_section(text, path, "SPECIALNETS", required=False)
    for line, statement in statements(body, first):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse special net '{statement[:100]}'")
        rail = design_files.plain(match.group(1))
        layout["special"].add(rail)
        head = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)[0]
        for instance, pin in connections(head, f"{path}:{line}"):
            if instance.startswith(prefix):
                layout["rails"][(instance, pin)] = rail

    # nets that touch a spare, or carry its name
    declared, body, first = def_section(text, path, "NETS")
    count = 0
    for line, statement in statements(body, first):
        count += 1
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse net '{statement[:100]}'")
        head, *options = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)
        if prefix not in head and prefix not in match.group(1):
            continue
        name = design_files.plain(match.group(1))
        use = re.search(r"\bUSE\s+(\w+)", " + ".join(options))
        layout["nets"][name] = {"pins": connections(head, f"{path}:{line}"),
                                "use": use.group(1) if use else "SIGNAL", "line": line}
    if count != declared:
        raise CheckError(f"{path}:{first - 1}: NETS declares {declared} and lists {count}")
    return layout


def placed_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(a, b):
    return a[0] < b[2] - 1e-4 and b[0] < a[2] - 1e-4 and a[1] < b[3] - 1e-4 and b[1] < a[3] - 1e-4


# NETLIST AND CHAINS
def read_netlist(path, prefix):
    """Each spare instance of the netlist as (line, master, pin to net)."""
    text = design_files.read_text(path)
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise CheckError(f"{path}: no module in the netlist")
    spares = {}
    pattern = re.compile(rf"^[ \t]*([A-Za-z_][\w$]*)\s+\\?({re.escape(prefix)}\S*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) in design_files.KEYWORDS:
            continue
        line = text.count("\n", 0, match.start()) + 1
        name = design_files.plain(match.group(2))
        pins = {}
        body = match.group(3)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = design_files.plain(net) if net else None
        if re.sub(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", "", body).replace(",", "").strip():
            raise CheckError(f"{path}:{line}: cannot parse the connections of {name}")
        if name in spares:
            raise CheckError(f"{path}:{line}: {name} is declared twice")
        spares[name] = (line, match.group(1), pins)
    assigns = []
    for match in re.finditer(r"^\s*assign\s+([^;]*);", text, re.M):
        if prefix in match.group(1):
            assigns.append((text.count("\n", 0, match.start()) + 1, " ".join(match.group(1).split())))
    return spares, assigns


def read_chains(path):
    ends = {}
    columns = False
    for number, line in enumerate(design_files.read_text(path).splitlines(), 1):
        if line.startswith("#"):
            columns |= line.split()[1:3] == ["chain", "length"]
            continue
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        ends[design_files.plain(fields[2])] = (int(fields[0]), "first")
        ends[design_files.plain(fields[3])] = (int(fields[0]), "last")
    if not columns:
        raise CheckError(f"{path}: no column line (# chain length first_flop last_flop)")
    if not ends:
        raise CheckError(f"{path}: no chains")
    return ends


# CHECKS
def plural(count, word, words=None):
    return f"{count} {word if count == 1 else words or word + 's'}"


class Checker:
    def __init__(self):
        self.misses = []

    def miss(self, message):
        self.misses.append(message)


def spare_name(settings):
    kinds = "|".join(sorted([*settings["recipe"], "tie"], key=len, reverse=True))
    return re.compile(rf"^{re.escape(settings['prefix'])}(0|[1-9]\d*)_({kinds})_(0|[1-9]\d*)$")


def check_clusters(check, settings, layout, lef):
    """Spares by cluster, the complete clusters, and each cluster's cells."""
    prefix = settings["prefix"]
    pattern = spare_name(settings)
    clusters = defaultdict(dict)
    for name, component in layout["components"].items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            check.miss(f"{name} does not follow {prefix}<N>_<kind>_<i> (DEF line {component['line']})")
            continue
        clusters[int(match.group(1))][name] = (match.group(2), int(match.group(3)))

    inputs = 0
    for kind, (master, count) in settings["recipe"].items():
        if master not in lef:
            raise CheckError(f"no LEF macro for {master}, the recipe's {kind}")
        inputs += count * len(signal_pins(lef[master], "INPUT"))
    if settings["tie"] not in lef:
        raise CheckError(f"no LEF macro for spare_tie {settings['tie']}")
    ties = math.ceil(inputs / settings["fanout"])
    expected = {(kind, index): master for kind, (master, count) in settings["recipe"].items() for index in range(count)}
    expected.update({("tie", index): settings["tie"] for index in range(ties)})

    complete = []
    for number in range(settings["clusters"]):
        if number not in clusters:
            check.miss(f"cluster {number} missing: no {prefix}{number}_* instance")
            continue
        found = {key: name for name, key in clusters[number].items()}
        whole = True
        for key, master in expected.items():
            name = f"{prefix}{number}_{key[0]}_{key[1]}"
            if key not in found:
                check.miss(f"cluster {number} lacks {name}")
                whole = False
            elif layout["components"][name]["master"] != master:
                check.miss(f"{name} is {layout['components'][name]['master']}, not {master}")
                whole = False
            elif layout["components"][name]["status"] not in PLACED:
                check.miss(f"{name} is not placed")
                whole = False
        for key, name in found.items():
            if key not in expected:
                limit = ties if key[0] == "tie" else settings["recipe"][key[0]][1]
                check.miss(f"{name} is beyond the {limit} {key[0]} cells of a cluster")
                whole = False
        if whole:
            complete.append(number)
    for number in sorted(set(clusters) - set(range(settings["clusters"]))):
        check.miss(f"cluster {number} is beyond spare_clusters {settings['clusters']} "
                   f"({len(clusters[number])} cells such as {min(clusters[number])})")
    return clusters, complete, inputs, ties


def check_connections(check, settings, layout, lef, clusters):
    """Tie-offs of every input, unloaded outputs, and the tie nets' loads."""
    prefix = settings["prefix"]
    pin_nets = {}
    for net, info in layout["nets"].items():
        for instance, pin in info["pins"]:
            if instance in layout["components"] and instance.startswith(prefix):
                if (instance, pin) in pin_nets:
                    check.miss(f"{instance}/{pin} is on two nets, {pin_nets[(instance, pin)]} and {net}")
                pin_nets[(instance, pin)] = net
    tie_pattern = re.compile(rf"^{re.escape(prefix)}(0|[1-9]\d*)_tie_(0|[1-9]\d*)$")
    tie_output = signal_pins(lef[settings["tie"]], "OUTPUT")
    if len(tie_output) != 1:
        raise CheckError(f"{lef[settings['tie']]['where']}: spare_tie {settings['tie']} has {len(tie_output)} outputs, not one")
    tie_output = tie_output[0]

    def driving_ties(net):
        return [(instance, int(tie_pattern.match(instance).group(1)))
                for instance, pin in layout["nets"][net]["pins"]
                if tie_pattern.match(instance) and pin == tie_output]

    for number, members in sorted(clusters.items()):
        for name, (kind, index) in sorted(members.items()):
            master = lef.get(layout["components"][name]["master"])
            if master is None:
                raise CheckError(f"{layout['path']}:{layout['components'][name]['line']}: no LEF macro for "
                                 f"{layout['components'][name]['master']}")
            for pin in signal_pins(master, "INPUT"):
                net = pin_nets.get((name, pin))
                rail = layout["rails"].get((name, pin))
                if rail or net and (layout["nets"][net]["use"] in ("POWER", "GROUND") or net in layout["special"]):
                    check.miss(f"{name}/{pin} is tied to the rail {rail or net}")
                elif net is None:
                    check.miss(f"{name}/{pin} is open")
                else:
                    drivers = driving_ties(net)
                    if not drivers:
                        check.miss(f"{name}/{pin} is on {net}, which no tie cell drives")
                    elif any(cluster != number for _, cluster in drivers):
                        check.miss(f"{name}/{pin} is on {net}, a tie net of cluster {drivers[0][1]}")
            for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
                net = pin_nets.get((name, pin))
                rail = layout["rails"].get((name, pin))
                if rail:
                    check.miss(f"{name}/{pin} is tied to the rail {rail}")
                if net is None or kind == "tie":
                    continue
                others = [f"{instance}/{other}" for instance, other in layout["nets"][net]["pins"]
                          if (instance, other) != (name, pin)]
                if others:
                    check.miss(f"{name}/{pin} is loaded: {net} also reaches {', '.join(others[:3])}"
                               f"{' and more' if len(others) > 3 else ''} ({plural(len(others), 'pin')})")
            stray = {pin for instance, pin in pin_nets if instance == name} - set(master["pins"])
            for pin in sorted(stray):
                check.miss(f"{name}/{pin} is no pin of {layout['components'][name]['master']}")

            if kind != "tie":
                continue
            net = pin_nets.get((name, tie_output))
            wanted = f"{prefix}{number}_zero_{index}"
            if net is None:
                check.miss(f"{name}/{tie_output} is open")
                continue
            if net != wanted:
                check.miss(f"{name}/{tie_output} drives {net}, not {wanted}")
            loads = [(instance, pin) for instance, pin in layout["nets"][net]["pins"] if (instance, pin) != (name, tie_output)]
            if len(loads) > settings["fanout"]:
                check.miss(f"tie net {net} has {len(loads)} loads, above spare_tie_fanout {settings['fanout']}")
            for instance, pin in loads:
                member = clusters.get(number, {}).get(instance)
                if instance == "PIN" or member is None or member[0] == "tie":
                    check.miss(f"tie net {net} reaches {instance}/{pin}, no spare input of cluster {number}")
                elif pin not in signal_pins(lef[layout["components"][instance]["master"]], "INPUT"):
                    check.miss(f"tie net {net} reaches {instance}/{pin}, which is no input")

    # spare-named nets that belong to no tie cell
    net_pattern = re.compile(rf"^{re.escape(prefix)}(0|[1-9]\d*)_zero_(0|[1-9]\d*)$")
    for net, info in sorted(layout["nets"].items()):
        if not net.startswith(prefix):
            continue
        match = net_pattern.match(net)
        if not match:
            check.miss(f"net {net} does not follow {prefix}<N>_zero_<i> (DEF line {info['line']})")
            continue
        tie = f"{prefix}{match.group(1)}_tie_{match.group(2)}"
        if (tie, tie_output) not in info["pins"]:
            check.miss(f"net {net} is not driven by {tie}/{tie_output}")
    return pin_nets


def check_netlist(check, settings, layout, spares, pin_nets, netlist_path):
    """Every spare of the DEF in the netlist, on the same nets."""
    names = {name for name in layout["components"] if name.startswith(settings["prefix"])}
    for name in sorted(names - set(spares)):
        check.miss(f"{name} is in the DEF but not in {netlist_path}")
    for name in sorted(set(spares) - names):
        check.miss(f"{name} is in {netlist_path} (line {spares[name][0]}) but not in the DEF")
    for name in sorted(names & set(spares)):
        line, master, pins = spares[name]
        where = f"{netlist_path}:{line}"
        if master != layout["components"][name]["master"]:
            check.miss(f"{where}: {name} is {master}, the DEF has {layout['components'][name]['master']}")
        in_def = {pin: net for (instance, pin), net in pin_nets.items() if instance == name}
        in_def.update({pin: rail for (instance, pin), rail in layout["rails"].items() if instance == name})
        connected = {pin: net for pin, net in pins.items() if net}
        for pin in sorted(set(in_def) | set(connected)):
            net = connected.get(pin)
            if net and (CONSTANT.match(net) or net in layout["special"]):
                check.miss(f"{where}: {name}/{pin} is tied to the constant or rail {net}")
            if net != in_def.get(pin):
                check.miss(f"{where}: {name}/{pin} is on {net or 'no net'}, the DEF has {in_def.get(pin) or 'no net'}")


def check_chains(check, settings, chain_ends, clusters):
    for members in clusters.values():
        for name in sorted(members):
            if name in chain_ends:
                chain, end = chain_ends[name]
                check.miss(f"{name} is the {end} flop of scan chain {chain}")


def check_placement(check, settings, layout, lef, clusters, spread_bound):
    """Spares inside the core and clear of keep-outs, blockages and corridors,
    and each cluster's cells near its centre."""
    core = layout["core"]
    corridors = [("south corridor", (core[0], core[1], core[2], core[1] + settings["corridor"])),
                 ("north corridor", (core[0], core[3] - settings["north_corridor"], core[2], core[3]))]
    keep_outs = []
    for name, component in layout["components"].items():
        macro = lef.get(component["master"])
        if macro and macro["class"].startswith("BLOCK") and component["status"] in PLACED:
            box = placed_box(component, macro)
            halo = settings["halo"]
            keep_outs.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))

    centres = {}
    largest = (0.0, None, None)
    for number, members in sorted(clusters.items()):
        boxes = {}
        areas = defaultdict(list)
        for name in sorted(members):
            component = layout["components"][name]
            macro = lef.get(component["master"])
            if macro is None or component["status"] not in PLACED:
                continue
            box = boxes[name] = placed_box(component, macro)
            if box[0] < core[0] - 1e-4 or box[1] < core[1] - 1e-4 or box[2] > core[2] + 1e-4 or box[3] > core[3] + 1e-4:
                areas["outside the core"].append(name)
            for area, rect in corridors:
                if overlaps(box, rect):
                    areas[f"in the {area}"].append(name)
            for macro_name, rect in keep_outs:
                if overlaps(box, rect):
                    areas[f"in the keep-out of {macro_name}"].append(name)
            for kind, rect, line in layout["blockages"]:
                if overlaps(box, rect):
                    areas[f"in the {kind} placement blockage of DEF line {line}"].append(name)
        if not boxes:
            continue
        points = [centre(box) for box in boxes.values()]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        centres[number] = middle

        # A cluster at one of the level's corridor spots may stand in that
        # corridor and its soft blockage, and nowhere else that is kept out.
        if any(abs(middle[0] - x) + abs(middle[1] - y) <= CORRIDOR_SPOT_ROOM for x, y in settings["corridor_spots"]):
            areas = defaultdict(list, {area: names for area, names in areas.items()
                                       if not area.endswith("corridor") and not area.startswith("in the soft ")})

        # one line a cluster and area
        for area, names in areas.items():
            if len(names) == 1:
                check.miss(f"{names[0]} lies {area}")
            else:
                check.miss(f"{names[0]} and {len(names) - 1} more cells of cluster {number} "
                           f"(centre {middle[0]:.2f}, {middle[1]:.2f}) lie {area}")
        for name, box in boxes.items():
            point = centre(box)
            distance = abs(point[0] - middle[0]) + abs(point[1] - middle[1])
            if distance > largest[0]:
                largest = (distance, number, name)
            if distance > spread_bound:
                check.miss(f"{name} lies {distance:.2f} um from the centre of cluster {number}, above {spread_bound:.2f} um")
    return centres, largest


def standard_cells(settings, layout, lef):
    """Placed logic cells: class CORE without taps, fill and decaps, and no spare."""
    cells = {}
    unplaced = 0
    for name, component in layout["components"].items():
        macro = lef.get(component["master"])
        if macro is None:
            raise CheckError(f"{layout['path']}:{component['line']}: no LEF macro for {component['master']}")
        if not macro["class"].startswith("CORE") or macro["class"] in PHYSICAL_CLASSES \
                or design_files.PHYSICAL.match(component["master"]) or name.startswith(settings["prefix"]):
            continue
        if component["status"] not in PLACED:
            unplaced += 1
            continue
        cells[name] = (centre(placed_box(component, macro)), macro["size"][0] * macro["size"][1])
    return cells, unplaced


def check_reach(check, settings, cells, unplaced, centres, complete):
    if unplaced:
        check.miss(f"{unplaced} standard cells are not placed, so their reach is unknown")
    targets = [(number, centres[number]) for number in complete if number in centres]
    if not targets:
        check.miss("no complete cluster to measure the reach to")
        return None
    farthest = (-1.0, None, None)
    beyond = 0
    for name, ((x, y), _) in cells.items():
        distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in targets)
        if distance > settings["reach"]:
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, name, number)
    if beyond:
        check.miss(f"{beyond} of {len(cells)} standard cells are further than spare_reach {settings['reach']:g} um "
                   f"from a complete cluster, the farthest {farthest[1]} at {farthest[0]:.1f} um")
    return farthest


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="the netlist written with the DEF")
    parser.add_argument("--chains", required=True, help="scan chain list of the layout")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings (Tcl): the common file, then the level's own")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lefs(args.lef)
    chain_ends = read_chains(args.chains)
    layout = read_def(args.layout, settings["prefix"])
    spares, assigns = read_netlist(args.netlist, settings["prefix"])

    check = Checker()
    clusters, complete, inputs, ties = check_clusters(check, settings, layout, lef)
    pin_nets = check_connections(check, settings, layout, lef, clusters)
    check_netlist(check, settings, layout, spares, pin_nets, args.netlist)
    for line, statement in assigns:
        check.miss(f"{args.netlist}:{line}: assign {statement} joins a spare net to another")
    check_chains(check, settings, chain_ends, clusters)
    row_length = sum(count * lef[master]["size"][0] for master, count in settings["recipe"].values()) \
        + ties * lef[settings["tie"]]["size"][0]
    spread_bound = row_length / 2 + SPREAD_ROOM
    centres, spread = check_placement(check, settings, layout, lef, clusters, spread_bound)
    cells, unplaced = standard_cells(settings, layout, lef)
    farthest = check_reach(check, settings, cells, unplaced, centres, complete)

    # REPORT
    kinds = Counter()
    spare_area = 0.0
    for members in clusters.values():
        for name, (kind, _) in members.items():
            kinds[kind] += 1
            macro = lef.get(layout["components"][name]["master"])
            spare_area += macro["size"][0] * macro["size"][1] if macro else 0.0
    base = sum(area for _, area in cells.values())
    print(f"spare check: {args.layout}, {args.netlist}")
    print(f"clusters: {len(complete)} complete of {settings['clusters']} specified, {len(clusters)} found")
    print(f"{'kind':6}{'master':24}{'per cluster':>12}{'cells':>8}")
    for kind, (master, count) in settings["recipe"].items():
        print(f"{kind:6}{master:24}{count:>12}{kinds[kind]:>8}")
    print(f"{'tie':6}{settings['tie']:24}{ties:>12}{kinds['tie']:>8}")
    print(f"spare cells: {sum(kinds.values())}, {spare_area:.1f} um2, "
          f"{100 * spare_area / base if base else 0:.2f}% of the standard cells' {base:.1f} um2 "
          f"({len(cells)} CORE cells without taps, fill, decaps and spares)")
    print(f"tie loads: {inputs} inputs a cluster, at most {settings['fanout']} a tie cell")
    if spread[1] is not None:
        print(f"cluster spread: largest {spread[0]:.2f} um ({spread[2]}), bound {spread_bound:.2f} um")
    if farthest and farthest[1] is not None:
        print(f"largest distance to a complete cluster: {farthest[0]:.1f} um, from {farthest[1]} to cluster "
              f"{farthest[2]} (spare_reach {settings['reach']:g} um)")
    for message in check.misses[:60]:
        print(f"MISS: {message}")
    if len(check.misses) > 60:
        print(f"MISS: and {len(check.misses) - 60} more")
    if check.misses:
        sys.exit(f"spare check: {plural(len(check.misses), 'miss', 'misses')}")
    print("spare check: pass")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, design_files.FormatError) as error:
        sys.exit(f"spare check: cannot check: {error}")

#!/usr/bin/env python3
"""Write a damaged copy of a layout's DEF, netlist and chain list, for the
spare check to fail on."""

import pathlib
import re
import sys

import design_files
import spare_check


class BreakError(Exception):
    pass


# DEF SECTIONS
def def_statements(text, keyword):
    """Start and end of a section's body, and its statements with their ends."""
    match = re.search(rf"^{keyword}\s+(\d+)\s*;[ \t]*\n(.*?)^END {keyword}\b", text, re.M | re.S)
    if not match:
        raise BreakError(f"no {keyword} section")
    return match.start(2), match.end(2), re.findall(r"[^;]*;[ \t]*\n?", match.group(2))


def rewrite_section(text, keyword, change):
    """Replace a section's statements with change(statements), and its count."""
    start, end, parts = def_statements(text, keyword)
    parts = change(parts)
    body = "".join(parts)
    text = text[:start] + body + text[end:]
    return re.sub(rf"^{keyword}\s+\d+\s*;", f"{keyword} {len(parts)} ;", text, count=1, flags=re.M)


def statement_name(part):
    match = re.match(r"\s*-\s+(\S+)", part)
    return design_files.plain(match.group(1)) if match else None


def pin_pattern(instance, pin):
    return re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*")


def remove_pin(parts, instance, pin):
    pattern = pin_pattern(instance, pin)
    for index, part in enumerate(parts):
        head = re.split(r"\s\+\s", part, maxsplit=1)[0]
        if pattern.search(head):
            net = statement_name(part)
            parts[index] = pattern.sub("", part, count=1)
            return net
    raise BreakError(f"{instance}/{pin} is on no net")


def add_pin(parts, net, instance, pin):
    for index, part in enumerate(parts):
        if statement_name(part) == net:
            parts[index] = re.sub(r"^(\s*-\s+\S+)", rf"\1 ( {instance} {pin} )", part, count=1)
            return
    raise BreakError(f"no net {net}")


# NETLIST
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def instance_statement(text, name):
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + r"(?=\s)"
    match = re.search(rf"^\s*[A-Za-z_]\w*\s+{escaped}\s*\(.*?\)\s*;", text, re.M | re.S)
    if not match:
        raise BreakError(f"no instance {name} in the netlist")
    return match


def connection(text, name, pin):
    """The net of one pin as the netlist writes it."""
    found = re.search(rf"\.{pin}\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", instance_statement(text, name).group(0))
    if not found or not found.group(1):
        raise BreakError(f"{name}/{pin} is on no net in the netlist")
    return found.group(1)


def set_connection(text, name, pin, net, written=False):
    """Connect (or with net None, disconnect) a pin of one instance."""
    match = instance_statement(text, name)
    statement = match.group(0)
    pattern = rf"\.{pin}\s*\((?:[^()]|\([^()]*\))*\)"
    if net is None:
        changed, count = re.subn(rf",\s*{pattern}|{pattern}\s*,?\s*", "", statement, count=1)
    elif re.search(pattern, statement):
        changed, count = re.subn(pattern, lambda _: f".{pin}({net if written else verilog_name(net)})", statement, count=1)
    else:
        changed, count = re.subn(r"\(\s*(\.|\))", lambda found: f"(.{pin}({net if written else verilog_name(net)})"
                                 + (",\n    ." if found.group(1) == "." else ")"), statement, count=1)
    if not count:
        raise BreakError(f"cannot change {name}/{pin} in the netlist")
    return text[:match.start()] + changed + text[match.end():]


# DAMAGE
def drop_cluster(layout, netlist, prefix, cluster):
    """Every cell and net of one cluster deleted."""
    own = f"{prefix}{cluster}_"
    before = len(def_statements(layout, "COMPONENTS")[2])
    layout = rewrite_section(layout, "COMPONENTS", lambda parts: [part for part in parts if not (statement_name(part) or "").startswith(own)])
    if len(def_statements(layout, "COMPONENTS")[2]) == before:
        raise BreakError(f"no {own}* component")
    pattern = re.compile(rf"\(\s*{re.escape(own)}\S+\s+\S+\s*\)\s*")
    layout = rewrite_section(layout, "NETS", lambda parts: [pattern.sub("", part) for part in parts
                                                            if not (statement_name(part) or "").startswith(own)])
    netlist = re.sub(rf"^\s*[A-Za-z_]\w*\s+\\?{re.escape(own)}\S*\s*\(.*?\)\s*;[ \t]*\n", "", netlist, flags=re.M | re.S)
    netlist = re.sub(rf"^\s*wire\s+{re.escape(own)}\S*\s*;[ \t]*\n", "", netlist, flags=re.M)
    return layout, netlist


def open_input(layout, netlist, instance, pin):
    layout = rewrite_section(layout, "NETS", lambda parts: (remove_pin(parts, instance, pin), parts)[1])
    return layout, set_connection(netlist, instance, pin, None)


def load_output(layout, netlist, prefix, instance, pin):
    """The output joins a logic net of plain name that has a driver and loads."""
    _, _, parts = def_statements(layout, "NETS")
    for part in parts:
        name = statement_name(part)
        head = re.split(r"\s\+\s", part, maxsplit=1)[0]
        if name and re.fullmatch(r"[A-Za-z_]\w*", name) and not name.startswith(prefix) and "( PIN " not in head \
                and prefix not in head and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2 and "USE SIGNAL" in part:
            break
    else:
        raise BreakError("no logic net to load the output with")
    layout = rewrite_section(layout, "NETS", lambda parts: (add_pin(parts, name, instance, pin), parts)[1])
    return layout, set_connection(netlist, instance, pin, name), name


def tie_to_rail(layout, netlist, instance, pin, rail):
    layout = rewrite_section(layout, "NETS", lambda parts: (remove_pin(parts, instance, pin), parts)[1])
    layout = rewrite_section(layout, "SPECIALNETS", lambda parts: (add_pin(parts, rail, instance, pin), parts)[1])
    return layout, set_connection(netlist, instance, pin, rail)


def move_cell(layout, cell):
    """The cell moves to the lower left corner of the first soft blockage."""
    _, _, parts = def_statements(layout, "BLOCKAGES")
    for part in parts:
        corner = re.search(r"\+\s*SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        if corner:
            break
    else:
        raise BreakError("no soft placement blockage")

    def shift(parts):
        for index, part in enumerate(parts):
            if statement_name(part) == cell:
                parts[index], count = re.subn(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {corner.group(1)} {corner.group(2)} )", part, count=1)
                if count:
                    return parts
        raise BreakError(f"no placed component {cell}")
    return rewrite_section(layout, "COMPONENTS", shift), f"({corner.group(1)} {corner.group(2)})"


def stitch_flop(layout, netlist, chains_text, flop):
    """The spare flop becomes the first stage of the first chain."""
    lines = chains_text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split()
        if line.strip() and not line.startswith("#"):
            break
    else:
        raise BreakError("no chain in the chain list")
    chain, length, first = fields[0], int(fields[1]), fields[2]
    lines[index] = f"{chain} {length + 1} {flop} {' '.join(fields[3:])}\n"

    stitch = "stitched_spare_flop"

    def rewire(parts):
        remove_pin(parts, flop, "D")
        pattern = pin_pattern(first, "SI")
        for number, part in enumerate(parts):
            if pattern.search(re.split(r"\s\+\s", part, maxsplit=1)[0]):
                parts[number] = pattern.sub(f"( {flop} D ) ", part, count=1)
                break
        else:
            raise BreakError(f"{first}/SI is on no net")
        return parts + [f"    - {stitch} ( {flop} QN ) ( {first} SI ) + USE SIGNAL ;\n"]

    layout = rewrite_section(layout, "NETS", rewire)
    plain_first = design_files.plain(first)
    shift_net = connection(netlist, plain_first, "SI")
    netlist = set_connection(netlist, plain_first, "SI", stitch)
    netlist = set_connection(netlist, flop, "D", shift_net, written=True)
    netlist = set_connection(netlist, flop, "QN", stitch)
    return layout, netlist, "".join(lines), chain


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the common settings, then the level's own")
    parser.add_argument("--damage", required=True, choices=["missing", "open", "loaded", "rail", "scan", "moved"])
    parser.add_argument("--cluster", type=int, default=1, help="the cluster to delete")
    parser.add_argument("--pin", help="instance/pin to open, load or tie")
    parser.add_argument("--cell", help="flop to stitch or cell to move")
    parser.add_argument("--rail", default="VSS")
    parser.add_argument("--out", required=True, help="folder for the damaged copies")
    args = parser.parse_args()

    prefix = spare_check.read_settings(args.settings)["prefix"]
    layout = design_files.read_text(args.layout)
    netlist = design_files.read_text(args.netlist)
    chains = design_files.read_text(args.chains)
    if args.damage in ("open", "loaded", "rail") and (not args.pin or args.pin.count("/") != 1):
        raise BreakError(f"--damage {args.damage} needs --pin instance/pin")
    if args.damage in ("scan", "moved") and not args.cell:
        raise BreakError(f"--damage {args.damage} needs --cell")
    instance, pin = args.pin.split("/") if args.pin else (None, None)

    if args.damage == "missing":
        layout, netlist = drop_cluster(layout, netlist, prefix, args.cluster)
        done = f"cluster {args.cluster} deleted"
    elif args.damage == "open":
        layout, netlist = open_input(layout, netlist, instance, pin)
        done = f"{args.pin} left open"
    elif args.damage == "loaded":
        layout, netlist, net = load_output(layout, netlist, prefix, instance, pin)
        done = f"{args.pin} joins {net}"
    elif args.damage == "rail":
        layout, netlist = tie_to_rail(layout, netlist, instance, pin, args.rail)
        done = f"{args.pin} tied to {args.rail}"
    elif args.damage == "scan":
        layout, netlist, chains, chain = stitch_flop(layout, netlist, chains, args.cell)
        done = f"{args.cell} stitched in front of chain {chain}"
    else:
        layout, corner = move_cell(layout, args.cell)
        done = f"{args.cell} moved to {corner}"

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / pathlib.Path(args.layout).name).write_text(layout)
    (out / pathlib.Path(args.netlist).name).write_text(netlist)
    (out / pathlib.Path(args.chains).name).write_text(chains)
    print(f"break spares: {done}, written to {out}")


if __name__ == "__main__":
    try:
        main()
    except (BreakError, spare_check.CheckError, design_files.FormatError) as error:
        sys.exit(f"break spares: {error}")

"""Readers of the layout's DEF, LEF and netlist files for the checks."""

import argparse
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class FormatError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    """Argument errors end with exit code 1, as every other failure does."""

    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f"{self.prog}: {message}")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise FormatError(f"cannot read {path}: {error}") from None


def plain(name):
    """Name without the escapes of DEF, Tcl or Verilog."""
    return name.replace("\\", "")


def section(text, path, keyword):
    match = re.search(rf"^{keyword}\s+(\d+)\s*;[ \t]*$(.*?)^END {keyword}\b", text, re.M | re.S)
    if not match:
        raise FormatError(f"{path}: no {keyword} section")
    return int(match.group(1)), match.group(2)


def def_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    declared, body = section(read_text(path), path, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3 or "-" in fields[1:] or fields[2].startswith("+"):
            raise FormatError(f"{path}: cannot parse component '{' '.join(fields)[:100]}'")
        components[plain(fields[1])] = fields[2]
    if len(components) != declared:
        raise FormatError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


def def_clock_instances(path):
    """Instances with a pin on a net marked USE CLOCK."""
    _, body = section(read_text(path), path, "NETS")
    instances = set()
    for statement in body.split(";"):
        if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
            continue
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance != "PIN":
                instances.add(plain(instance))
    return instances


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_instances(path):
    """Instance name to master, from a flat structural netlist."""
    text = read_text(path)
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise FormatError(f"{path}: no module in the netlist")
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[plain(name)] = master
    if not instances:
        raise FormatError(f"{path}: no instances in the netlist")
    return instances


def instances(path):
    """Instance name to master, from a DEF or a netlist by the file's name."""
    if path.endswith(".def"):
        return def_components(path)
    if path.endswith(".v"):
        return netlist_instances(path)
    raise FormatError(f"{path}: neither a DEF (.def) nor a netlist (.v)")


def lef_macros(paths):
    """Master to (class, area in um2), from LEF files."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise FormatError(f"{path}: macro {name} has no CLASS or SIZE")
            macros[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    if not macros:
        raise FormatError(f"no MACRO in {' '.join(paths)}")
    return macros


def is_standard_cell(master):
    """A logic cell of the kit: no fill, decap or tap."""
    return bool(FLAVOR.search(master)) and not PHYSICAL.match(master)

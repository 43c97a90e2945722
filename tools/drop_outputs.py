#!/usr/bin/env python3
"""Copy a structural netlist with some outputs of its top turned into wires."""

import argparse
import re
import sys


def drop_outputs(text, top, names):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"drop_outputs: no module {top} in the netlist")

    ports = [port.strip() for port in match.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"drop_outputs: {top} has no port {', '.join(missing)}")
    # The ports become plain wires, so their drivers and loads stay as they are
    kept = [port for port in ports if port not in names]
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    body_start = match.start() + len("module")
    end = text.find("endmodule", body_start)
    body = text[body_start:end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{name};", body)
        if count != 1:
            raise SystemExit(f"drop_outputs: found {count} output declarations of {name}")
    return text[:body_start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to drop; repeat for more")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())

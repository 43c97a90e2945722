#!/usr/bin/env python3
"""Fill in the equivalence job template."""

import argparse
import sys

UNKNOWN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted_list(words):
    return "[" + ", ".join(f"'{word}'" for word in words) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--clocks", required=True, help="clock inputs, separated by blanks")
    parser.add_argument("--constants", default="", help="held inputs as NAME=VALUE, separated by blanks")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--findings", help="findings of the reference, one kind and place a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    libs = args.libs.split()
    clocks = args.clocks.split()
    if not libs or not clocks:
        sys.exit("equiv_job: no Liberty files or no clocks")

    # Unknown values in the RTL (x, undriven nets, full or parallel case) may
    # take any value in the netlist, which the findings of the reference show.
    kinds = set()
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("/*")}
    unknown = sorted(kinds & UNKNOWN_KINDS)
    if unknown:
        print(f"equiv_job: the reference has {', '.join(unknown)}; golden_x is dont_care")

    held = dict(pair.split("=") for pair in args.constants.split())
    values = {
        "@TOP@": args.top,
        "@LIBS@": quoted_list(libs),
        "@CLOCKS@": quoted_list(clocks),
        "@CONSTANTS@": "{" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        "@GOLDEN_X@": "dont_care" if unknown else "free",
        "@THREADS@": str(args.threads),
        "@BUDGET@": str(args.budget),
    }
    with open(args.template) as source:
        text = source.read()
    for key, value in values.items():
        text = text.replace(key, value)
    if "@" in text:
        sys.exit("equiv_job: the template has a field that was not filled")
    with open(args.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[], help="pattern of masters that have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not Path(path).is_file():
            sys.exit(f"gds: {path} is missing")

    # LEF/DEF READER
    # The platform's technology gives the layer map, pin and label layers.
    # Its LEF paths count from the DEF's folder, so every LEF is given here
    # by its full path, and vias would be lost without them.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(Path(path).resolve()) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: the DEF gives no cell {args.top}")
    top = layout.cell(args.top)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top} alone")

    # CELL CHECK
    # Every placed master must come from the cells' layouts. A black box stays
    # an empty cell with its instances in place.
    empty, boxes = [], []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            boxes.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} masters have no layout: {', '.join(sorted(empty)[:10])}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.output)
    print(f"gds: {args.output}, {top.child_instances()} instances in {args.top}, "
          f"black boxes {', '.join(sorted(boxes)) or 'none'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the spare clusters marked: macros in
grey, standard cells by density in blue, each cluster as a red square."""

import argparse
import collections
import re
import subprocess
import sys
import tempfile

import layout_settings


class PictureError(Exception):
    pass


def read_settings(paths):
    try:
        return layout_settings.require(layout_settings.read(paths), ["spare_prefix"], paths)["spare_prefix"]
    except layout_settings.SettingsError as error:
        raise PictureError(str(error)) from None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    sizes[name] = {"block": False}
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    sizes[name]["block"] = True
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
    return {name: entry for name, entry in sizes.items() if "size" in entry}


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise PictureError(f"{path}: no units or die area")
    scale = int(units.group(1))
    cells = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            raise PictureError(f"{path}: {name} is a {master}, which no LEF gives")
        width, height = sizes[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        lx, ly = int(x) / scale, int(y) / scale
        cells.append((name, master, lx, ly, lx + width, ly + height))
    if not cells:
        raise PictureError(f"{path}: no placed cell")
    return [int(value) / scale for value in die.groups()], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the common settings, then the level's own")
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        prefix = read_settings(args.settings)
        sizes = read_sizes(args.lef)
        die, cells = read_def(args.def_file, sizes)
    except (PictureError, OSError, ValueError) as error:
        print(f"spare picture: {error}")
        return 1

    ppu = args.pixels_per_um
    width = round((die[2] - die[0]) * ppu)
    height = round((die[3] - die[1]) * ppu)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(lx, ly, ux, uy, rgb):
        for y in range(max(round(ly * ppu), 0), min(round(uy * ppu) + 1, height)):
            line = pixels[height - 1 - y]
            for x in range(max(round(lx * ppu), 0), min(round(ux * ppu) + 1, width)):
                line[x] = rgb

    # CELL DENSITY
    density = collections.Counter()
    clusters = collections.defaultdict(list)
    spare_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_")
    for name, master, lx, ly, ux, uy in cells:
        if sizes[master]["block"]:
            fill(lx, ly, ux, uy, (170, 170, 170))
            continue
        spare = spare_pattern.match(name)
        if spare:
            clusters[int(spare.group(1))].append(((lx + ux) / 2, (ly + uy) / 2))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            density[(int(lx // 2), int(ly // 2))] += (ux - lx) * (uy - ly)
    for (column, row), area in density.items():
        shade = max(0, 255 - int(255 * min(area / 4.0, 1.0)))
        fill(column * 2, row * 2, column * 2 + 2, row * 2 + 2, (shade, shade, 255))
    if not clusters:
        print(f"spare picture: {args.def_file} holds no cell named {prefix}<cluster>_*")
        return 1

    # CLUSTERS
    for members in clusters.values():
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        fill(cx - 2.0, cy - 2.0, cx + 2.0, cy + 2.0, (200, 0, 0))

    print(f"spare picture: {len(clusters)} clusters")
    with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
        image.write(f"P6 {width} {height} 255\n".encode())
        image.write(bytes(value for line in pixels for rgb in line for value in rgb))
        image.flush()
        command = ["convert", image.name, "-colors", "64", "-strip", f"PNG8:{args.output}"]
        result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(f"spare picture: convert failed: {result.stderr.strip()}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Congestion map of a global route: the nets that the route guides put
through each gcell, over the tracks that cross it, at the fullest routing
layer, with the SRAMs outlined."""

import argparse
import collections
import re
import subprocess
import sys
import tempfile

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


class MapError(Exception):
    pass


def read_tech(path):
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
            elif name in LAYERS and words[:1] == ["DIRECTION"]:
                layers.setdefault(name, {})["direction"] = words[1]
            elif name in LAYERS and words[:1] == ["PITCH"]:
                layers.setdefault(name, {})["pitch"] = float(words[1])
    for layer in LAYERS:
        if set(layers.get(layer, {})) != {"direction", "pitch"}:
            raise MapError(f"{path}: no direction or pitch for {layer}")
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise MapError(f"{path}: no units or die area")
    scale = int(units.group(1))
    boxes = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            lx, ly = int(x) / scale, int(y) / scale
            boxes.append((lx, ly, lx + width, ly + height))
    if not boxes:
        raise MapError(f"{path}: no placed macro")
    return scale, [int(value) / scale for value in die.groups()], boxes


def read_guides(path, scale):
    cover = collections.defaultdict(set)
    gcell = None
    nets = 0
    with open(path) as handle:
        net = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("] or words == [")"]:
                continue
            if len(words) == 1:
                net = words[0]
                nets += 1
                continue
            if len(words) != 5 or net is None:
                raise MapError(f"{path}:{number}: cannot parse '{line.strip()}'")
            lx, ly, ux, uy = (int(value) for value in words[:4])
            layer = words[4]
            if layer not in LAYERS:
                continue
            size = min(ux - lx, uy - ly)
            gcell = size if gcell is None else min(gcell, size)
            cover[net, layer].add((lx, ly, ux, uy))
    if not nets or gcell is None:
        raise MapError(f"{path}: no route guides")
    demand = collections.Counter()
    for (net, layer), boxes in cover.items():
        cells = set()
        for lx, ly, ux, uy in boxes:
            for column in range(lx // gcell, (ux - 1) // gcell + 1):
                for row in range(ly // gcell, (uy - 1) // gcell + 1):
                    cells.add((column, row))
        for cell in cells:
            demand[layer, cell] += 1
    return nets, gcell / scale, demand


def colour(usage):
    # blue through green and yellow to red at full, white above
    stops = ((0.0, (20, 30, 90)), (0.5, (30, 160, 70)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30)))
    if usage > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers = read_tech(args.tech_lef)
        scale, die, macros = read_def(args.def_file, read_macro_sizes(args.macro_lef))
        nets, gcell, demand = read_guides(args.guides, scale)
    except (MapError, OSError, ValueError) as error:
        print(f"congestion map: {error}")
        return 1

    usage = collections.defaultdict(float)
    for (layer, cell), count in demand.items():
        tracks = gcell / layers[layer]["pitch"]
        usage[cell] = max(usage[cell], count / tracks)

    width = round((die[2] - die[0]) * args.pixels_per_um)
    height = round((die[3] - die[1]) * args.pixels_per_um)
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for (column, row), value in usage.items():
        rgb = colour(value)
        x0, x1 = round(column * gcell * args.pixels_per_um), round((column + 1) * gcell * args.pixels_per_um)
        y0, y1 = round(row * gcell * args.pixels_per_um), round((row + 1) * gcell * args.pixels_per_um)
        for y in range(max(y0, 0), min(y1, height)):
            line = pixels[height - 1 - y]
            for x in range(max(x0, 0), min(x1, width)):
                line[x] = rgb
    for lx, ly, ux, uy in macros:
        x0, x1 = round(lx * args.pixels_per_um), min(round(ux * args.pixels_per_um), width - 1)
        y0, y1 = round(ly * args.pixels_per_um), min(round(uy * args.pixels_per_um), height - 1)
        for x in range(x0, x1 + 1):
            pixels[height - 1 - y0][x] = pixels[height - 1 - y1][x] = (200, 200, 200)
        for y in range(y0, y1 + 1):
            pixels[height - 1 - y][x0] = pixels[height - 1 - y][x1] = (200, 200, 200)

    full = sum(1 for value in usage.values() if value > 1.0)
    print(f"congestion map: {nets} nets, gcell {gcell:.3f} um, {len(usage)} gcells used, "
          f"{full} above their tracks, fullest {max(usage.values()):.2f}")
    with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
        image.write(f"P6 {width} {height} 255\n".encode())
        image.write(bytes(value for line in pixels for rgb in line for value in rgb))
        image.flush()
        command = ["convert", image.name, "-colors", "64", "-strip", f"PNG8:{args.output}"]
        result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(f"congestion map: convert failed: {result.stderr.strip()}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

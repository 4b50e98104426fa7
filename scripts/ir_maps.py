#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_maps.py  Static drop maps of both rails at 1.25 x peak
# ----------------------------------------------------------------------------
"""Static drop maps of both rails at 1.25 x peak."""

import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")

# Blue to red through green and yellow
COLOURS = [(40, 40, 160), (40, 160, 200), (60, 180, 60), (230, 220, 40), (220, 60, 40)]


# Pin voltages as a sign-off ir check writes them, at the workload's power.
# Static drop is linear in current, so it scales with the power.
def read_drops(path, rail, supply, instances=None):
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for column in ("Instance", "X location", "Y location", "Voltage"):
            if column not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column '{column}'")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
            if instances is not None:
                instances.setdefault(row["Instance"], []).append(drop)
    if not points:
        raise ValueError(f"{path}: no pins")
    return points


# Database units per micron of a DEF's text
def def_scale(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    return float(units.group(1))


# Tile instances of the top's DEF: name, origin and whether mirrored in x
def read_tiles(path, master):
    text = pathlib.Path(path).read_text()
    scale = def_scale(text, path)
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    tiles = [(name.replace("\\", ""), int(x) / scale, int(y) / scale, orient) for name, x, y, orient in pattern.findall(text)]
    if not tiles:
        raise ValueError(f"{path}: no {master} instance")
    for name, _, _, orient in tiles:
        if orient not in ("N", "FN"):
            raise ValueError(f"{path}: {name} has orientation {orient}, only N and FN are mapped")
    return tiles


def read_die(path):
    text = pathlib.Path(path).read_text()
    scale = def_scale(text, path)
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA line")
    return (int(match.group(3)) - int(match.group(1))) / scale, (int(match.group(4)) - int(match.group(2))) / scale


# Top drop with each tile's own drop stacked on the worst top drop at its pins
def combine(top_points, top_instances, tile_points, tiles, tile_width):
    points = list(top_points)
    for name, x0, y0, orient in tiles:
        key = next((instance for instance in top_instances if instance.replace("\\", "") == name), None)
        if key is None:
            raise ValueError(f"no top drop at the pins of {name}")
        base = max(top_instances[key])
        for x, y, drop in tile_points:
            x_top = x0 + (tile_width - x if orient == "FN" else x)
            points.append((x_top, y0 + y, base + drop))
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = int(fraction)
    high = min(low + 1, len(COLOURS) - 1)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[high]))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def draw(points, scale, full_scale, path, width_pixels):
    x_max = max(x for x, _, _ in points)
    y_max = max(y for _, y, _ in points)
    step = x_max / width_pixels
    height_pixels = max(1, int(y_max / step) + 1)
    worst = [[None] * width_pixels for _ in range(height_pixels)]
    for x, y, drop in points:
        column = min(int(x / step), width_pixels - 1)
        row = height_pixels - 1 - min(int(y / step), height_pixels - 1)
        value = drop * scale
        if worst[row][column] is None or value > worst[row][column]:
            worst[row][column] = value
    pixels = [[(0, 0, 0) if value is None else colour(value / full_scale) for value in row] for row in worst]
    write_png(path, width_pixels, height_pixels, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--name", required=True, help="level name for the pictures")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts at the power corner")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple to draw")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share at that multiple")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--width", type=int, default=120, help="picture width in pixels")
    parser.add_argument("--tile-ir", help="the tile's sign-off ir folder, for the combined maps")
    parser.add_argument("--top-def", help="the top's DEF, for the tiles' places")
    parser.add_argument("--tile-def", help="the tile's DEF, for its outline")
    arguments = parser.parse_args()
    combined = arguments.tile_ir is not None
    if combined and not (arguments.top_def and arguments.tile_def):
        print("IR MAP FAIL: --tile-ir needs --top-def and --tile-def")
        return 1
    if combined:
        try:
            tiles = read_tiles(arguments.top_def, "hsr_tile")
            tile_width, _ = read_die(arguments.tile_def)
        except (OSError, ValueError) as error:
            print(f"IR MAP FAIL: {error}")
            return 1

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    full_scale = arguments.limit_pct / 100.0 * arguments.supply
    failed = False
    for rail in RAILS:
        path = pathlib.Path(arguments.ir) / f"{rail}.voltage.csv"
        try:
            instances = {}
            points = read_drops(path, rail, arguments.supply, instances)
            if combined:
                tile_points = read_drops(pathlib.Path(arguments.tile_ir) / f"{rail}.voltage.csv", rail, arguments.supply)
                points = combine(points, instances, tile_points, tiles, tile_width)
        except (OSError, ValueError) as error:
            print(f"IR MAP FAIL: {error}")
            return 1
        worst = max(drop for _, _, drop in points) * arguments.scale
        percent = 100.0 * worst / arguments.supply
        verdict = "within" if percent <= arguments.limit_pct else "over"
        failed |= verdict == "over"
        picture = out / f"{arguments.name}_ir_{rail.lower()}.png"
        draw(points, arguments.scale, full_scale, picture, arguments.width)
        print(f"{rail}: worst drop {worst * 1000:.2f} mV ({percent:.3f}%) at {arguments.scale} x, "
              f"{verdict} the {arguments.limit_pct}% share; {len(points)} pins; {picture}")
    print("IR MAP FAIL" if failed else "IR MAP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

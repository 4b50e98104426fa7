#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_currents.py  Current of each bump from the top's drop analysis
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
PITCH = 50.0
PAD = 16.0

# The run feeds each rail through a square pin on each feed point, listed
# in the analysis script that it writes beside its tables ({rail}.tcl, in
# database units). The supply is ideal inside those pins, so the current
# that a bump gives is the sum of the currents in the wires that leave its
# pins: one end inside, the other outside.
SOURCE = re.compile(r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]')
RUN_SOURCES = re.compile(r'^set ::so::sources (.*)$', re.M)
RUN_BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
DBU_PER_UM = 1000.0


class BumpError(Exception):
    pass


def read_sources(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error.strerror}")
    sources = {}
    for rail in RAILS:
        block = re.search(rf"sources\.{rail}\s*=\s*\[(.*?)\n\]", text, re.S)
        if not block:
            raise BumpError(f"{path} has no sources.{rail}")
        sources[rail] = [(layer, round(float(x), 4), round(float(y), 4)) for layer, x, y in SOURCE.findall(block.group(1))]
        if not sources[rail]:
            raise BumpError(f"{path}: sources.{rail} lists no feed point")
    return sources


def read_pins(path, sources):
    """The run's source pins of one rail, each matched to the feed point at
    its centre: a dict of feed point to (layer, x0, y0, x1, y1) in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error.strerror}")
    line = RUN_SOURCES.search(text)
    if not line:
        raise BumpError(f"{path} has no source list")
    boxes = RUN_BOX.findall(line.group(1))
    if not boxes or 2 * len(boxes) != line.group(1).count("[list \""):
        raise BumpError(f"{path}: the source list does not parse")
    pins = {}
    for layer, *corners in boxes:
        x0, y0, x1, y1 = (int(value) / DBU_PER_UM for value in corners)
        centre = (layer, round((x0 + x1) / 2, 4), round((y0 + y1) / 2, 4))
        if centre not in sources:
            raise BumpError(f"{path}: the pin centred on {centre} is no feed point of the bump list")
        pins[centre] = (layer, x0, y0, x1, y1)
    missing = set(sources) - set(pins)
    if missing:
        raise BumpError(f"{path}: {len(missing)} feed points have no pin, first {sorted(missing)[0]}")
    return pins


def bumps_of(sources):
    """Array index (i, j) of the bump whose pad holds each feed point. The
    array is centred on the die, so columns and rows count from the lowest
    feed point, and a pad's points lie within PAD of each other."""
    x_low = min(x for _, x, _ in sources)
    y_low = min(y for _, _, y in sources)
    feeds = {}
    for layer, x, y in sources:
        feeds[(layer, x, y)] = (int((x - x_low + PAD) // PITCH), int((y - y_low + PAD) // PITCH))
    pads = defaultdict(list)
    for (layer, x, y), bump in feeds.items():
        pads[bump].append((x, y))
    for bump, points in pads.items():
        xs, ys = [x for x, _ in points], [y for _, y in points]
        if max(xs) - min(xs) > PAD or max(ys) - min(ys) > PAD:
            raise BumpError(f"the feed points of bump {bump} spread over more than one pad")
    return feeds


def pin_lookup(pins, feeds):
    """Bump of a node inside a source pin, by layer and a 2 um grid of the
    pins' boxes, or None"""
    grid = defaultdict(list)
    for feed, (layer, x0, y0, x1, y1) in pins.items():
        for i in range(int(x0 // 2), int(x1 // 2) + 1):
            for j in range(int(y0 // 2), int(y1 // 2) + 1):
                grid[(layer, i, j)].append((x0, y0, x1, y1, feed))

    def lookup(layer, x, y):
        for x0, y0, x1, y1, feed in grid.get((layer, int(x // 2), int(y // 2)), ()):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return feed
        return None
    return lookup


def bump_currents(path, sources, pins):
    feeds = bumps_of(sources)
    inside = pin_lookup(pins, feeds)
    currents = defaultdict(float)
    reached = set()
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[6].strip() != "Current":
            raise BumpError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except (ValueError, IndexError):
                raise BumpError(f"{path} line {number} does not parse: {row}")
            first_feed, second_feed = inside(*first), inside(*second)
            if first_feed is None and second_feed is None:
                continue
            reached.update(feed for feed in (first_feed, second_feed) if feed is not None)
            if first_feed is not None and second_feed is not None:
                if feeds[first_feed] != feeds[second_feed]:
                    raise BumpError(f"{path} line {number} joins the pins of two bumps")
                continue
            feed = first_feed if first_feed is not None else second_feed
            currents[feeds[feed]] += current
    # A pin that holds no node of the grid feeds nothing: the run's pins and
    # the bump list then describe different grids. A pin inside a pad may
    # see only wires to its neighbours, so a bump, not a pin, must give
    # current.
    missing = set(feeds) - reached
    if missing:
        raise BumpError(f"{len(missing)} feed points hold no node of {path} in their pin, first {sorted(missing)[0]}")
    silent = set(feeds.values()) - set(currents)
    if silent:
        raise BumpError(f"{len(silent)} bumps have no wire leaving their pins in {path}, first {sorted(silent)[0]}")
    return currents


def main():
    parser = argparse.ArgumentParser(description="Current of each bump from the top's drop analysis")
    parser.add_argument("--bumps", required=True, help="the bump feed points (signoff/hsr_top.bumps.toml)")
    parser.add_argument("--ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor over the analysed workload")
    arguments = parser.parse_args()
    try:
        sources = read_sources(arguments.bumps)
        results = {}
        for rail in RAILS:
            pins = read_pins(f"{arguments.ir}/{rail}.tcl", sources[rail])
            results[rail] = bump_currents(f"{arguments.ir}/{rail}.current.csv", sources[rail], pins)
    except BumpError as error:
        sys.exit(f"BUMP CURRENTS FAIL: {error}")

    print(f"Bump currents at {arguments.scale:g} x the analysed power, in mA")
    print(f"{'rail':5s} {'bumps':>5s} {'total':>8s} {'mean':>7s} {'largest':>8s}  bump")
    for rail in RAILS:
        currents = {bump: value * arguments.scale * 1e3 for bump, value in results[rail].items()}
        worst = max(currents, key=currents.get)
        print(f"{rail:5s} {len(currents):5d} {sum(currents.values()):8.1f} {sum(currents.values()) / len(currents):7.2f} "
              f"{currents[worst]:8.2f}  ({worst[0]}, {worst[1]})")
    print("BUMP CURRENTS PASS")


if __name__ == "__main__":
    main()

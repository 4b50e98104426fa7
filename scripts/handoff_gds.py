#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_gds.py  Top and tile GDS of the hand-off
# ----------------------------------------------------------------------------
"""Open both GDS files, check each one's top cell, count the tile's instances
in the top, and match each file to the one its sign-off run judged."""

import argparse
import hashlib
import json
import sys

import klayout.db as db


def read(path, name, faults):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        faults.append(f"{path} cannot be read: {error}")
        return None
    names = [cell.name for cell in layout.top_cells()]
    if names != [name]:
        faults.append(f"{path} has the top cells {names}, {name} expected")
        return None
    print(f"handoff_gds: {path} top cell {name}, {layout.cells()} cells")
    return layout


def signed_off(path, level, report, faults):
    try:
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"{report} gives no inputs: {error}")
        return
    keys = [key for key in inputs if key.endswith(f"/{level}/base/6_final.gds")]
    if len(keys) != 1:
        faults.append(f"{report} lists {len(keys)} GDS files of {level}, 1 expected")
        return
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[keys[0]]:
        faults.append(f"{path} is not the GDS that {report} judged")
    else:
        print(f"handoff_gds: {path} is the GDS that {report} judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()

    faults = []
    signed_off(arguments.top, "hsr_top", arguments.top_report, faults)
    signed_off(arguments.tile, "hsr_tile", arguments.tile_report, faults)
    top = read(arguments.top, "hsr_top", faults)
    tile = read(arguments.tile, "hsr_tile", faults)

    if top is not None:
        instances = 0
        for instance in top.top_cell().each_inst():
            if instance.cell.name == "hsr_tile":
                instances += instance.na * instance.nb if instance.is_regular_array() else 1
        print(f"handoff_gds: hsr_top holds {instances} instances of hsr_tile")
        if instances != arguments.tiles:
            faults.append(f"hsr_top holds {instances} instances of hsr_tile, {arguments.tiles} expected")

    # The merged tile must be the one handed off beside it
    if top is not None and tile is not None and top.cell("hsr_tile") is not None:
        merged = top.cell("hsr_tile").dbbox()
        alone = tile.top_cell().dbbox()
        if merged != alone:
            faults.append(f"hsr_tile spans {merged} in the top and {alone} in its own GDS")

    for text in faults:
        print(f"HANDOFF CHECK FAULT: {text}")
    print("HANDOFF GDS FAIL" if faults else "HANDOFF GDS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

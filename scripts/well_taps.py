#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# well_taps.py  Every n-well of a final GDS reaches an n-tap
# ----------------------------------------------------------------------------
"""Merge the n-well layer of the whole hierarchy and fail on any n-well that
holds no n-tap diffusion (active under nselect inside the well)."""

import argparse
import sys

import klayout.db as db

WELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)


def flat(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index))


def remove_taps(layout, top, x, y):
    # A damaged copy: the tap cells on the n-well strip at (x, y) go
    wells = flat(layout, top, WELL).merged()
    point = db.DPoint(x, y).to_itype(layout.dbu)
    strips = [well.bbox() for well in wells.each() if well.bbox().contains(point)]
    if not strips:
        sys.exit(f"WELL TAPS FAIL: no n-well at {x}, {y} to damage")
    removed = 0
    for inst in list(top.each_inst()):
        if layout.cell(inst.cell_index).name.startswith("TAPCELL") and inst.bbox().overlaps(strips[0]):
            inst.delete()
            removed += 1
    print(f"removed {removed} tap cells on the n-well at {x}, {y}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--remove-taps-at", nargs=2, type=float, metavar=("X", "Y"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if args.remove_taps_at:
        remove_taps(layout, top, *args.remove_taps_at)

    regions = [flat(layout, top, layer) for layer in (WELL, ACTIVE, NSELECT)]
    for layer, region in zip((WELL, ACTIVE, NSELECT), regions):
        if region is None or region.is_empty():
            print(f"WELL TAPS FAIL: layer {layer[0]}/{layer[1]} is missing or empty in {args.gds}")
            return 1

    wells = regions[0].merged()
    taps = regions[1] & regions[2] & wells
    untied = wells.not_interacting(taps)
    print(f"{top.name}: {wells.count()} n-wells, {taps.merged().count()} n-tap diffusions, "
          f"{untied.count()} n-wells without a tap")
    for shape in list(untied.each())[:5]:
        print("  without a tap at", shape.bbox().to_dtype(layout.dbu).center())
    if untied.count():
        print("WELL TAPS FAIL")
        return 1
    print("WELL TAPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

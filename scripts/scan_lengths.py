#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_lengths.py  Shifted chain lengths against the stitched ones
# ----------------------------------------------------------------------------
import argparse
import re
import sys

TILES = 8
TILE_CHAINS = 8
TOP_CHAINS = 8

STITCH_LINE = re.compile(r"^Scan chain (\d+): (\d+) flops on \d+ clock nets$")
BENCH_LINE = re.compile(r"^chain (\d+): (\d+) flops, (true|inverted), pass$")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"SCAN LENGTH FAIL: cannot read {path}: {error.strerror}")


def stitched_lengths(path, chains):
    lengths = {}
    for line in read_lines(path):
        match = STITCH_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(chains):
        sys.exit(f"SCAN LENGTH FAIL: {path} lists chains {sorted(lengths)}, not {chains.start} to {chains.stop - 1}")
    return lengths


def shifted_lengths(path):
    lengths = {}
    for line in read_lines(path):
        match = BENCH_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shifted chain lengths against the stitched ones")
    parser.add_argument("--bench", required=True, help="scan shift bench log")
    parser.add_argument("--tile-log", required=True, help="tile flow log with the stitched chains")
    parser.add_argument("--top-log", help="top flow log with the stitched chains, for the top's bench")
    args = parser.parse_args()

    tile = stitched_lengths(args.tile_log, range(TILE_CHAINS))

    # Chain 8t + c of the top is chain c of tile t, and the top's own follow
    if args.top_log:
        tile_total = TILES * TILE_CHAINS
        expected = {TILE_CHAINS * t + c: tile[c] for t in range(TILES) for c in range(TILE_CHAINS)}
        expected.update(stitched_lengths(args.top_log, range(tile_total, tile_total + TOP_CHAINS)))
    else:
        expected = tile

    shifted = shifted_lengths(args.bench)
    faults = 0
    for chain in sorted(expected):
        if chain not in shifted:
            print(f"chain {chain}: no passing length in {args.bench}, {expected[chain]} flops stitched")
            faults += 1
        elif shifted[chain] != expected[chain]:
            print(f"chain {chain}: {shifted[chain]} flops shifted, {expected[chain]} stitched")
            faults += 1
    extra = sorted(set(shifted) - set(expected))
    if extra:
        print(f"chains {extra} shifted but not stitched")
        faults += len(extra)

    if faults:
        print(f"SCAN LENGTH FAIL: {faults} of {len(expected)} chains differ from the stitched lengths")
        return 1
    print(f"SCAN LENGTH PASS: all {len(expected)} chains shift their stitched lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# scan_plan.py : expected scan chain lengths and polarities from stitch reports
# =============================================================================
"""Writes each chain's expected length and polarity for the scan flush bench.

Reads the chain report that stitching wrote for the tile, and for the top
also the top's report. A top chain k runs through the top's flops (the fabric
clock flops first on chain 0), then the tile's chain 0 and chain 1, so its
length is their sum and it inverts when an odd number of its parts do. Writes
one line a chain, "length polarity" (1 for inverting), in chain order. Exits
2 when a report is missing, has a line it can't read or misses a chain.
"""
import argparse
import re
import sys

TILE_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(inverting|true)\s+\S+\s+\S+\s*$")
TOP_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(inverting|true)\s*$")


def fail(message):
    print(f"scan plan: {message}", file=sys.stderr)
    sys.exit(2)


def read_report(path, pattern, heading):
    """Rows of a chain report by chain number; every line must parse."""
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        fail(f"can't read {path}: {fault}")
    if not lines or lines[0].split()[:len(heading)] != heading:
        fail(f"{path} does not start with the heading {' '.join(heading)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path} line {number} can't be read: {line.strip()}")
        rows[int(match.group(1))] = match.groups()[1:]
    if sorted(rows) != list(range(len(rows))):
        fail(f"{path} has chains {sorted(rows)}, not 0 to {len(rows) - 1}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's chain report")
    parser.add_argument("--top", help="the top's chain report")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at this level")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tile = read_report(args.tile, TILE_LINE, ["chain", "length", "polarity"])
    for chain, (length, polarity) in tile.items():
        if (int(length) % 2 == 1) != (polarity == "inverting"):
            fail(f"tile chain {chain}: {length} inverting flops can't be {polarity}")
    plan = []
    if args.top is None:
        for chain in sorted(tile):
            length, polarity = tile[chain]
            plan.append((int(length), int(polarity == "inverting"), f"tile chain {chain}"))
    else:
        top = read_report(args.top, TOP_LINE, ["chain", "top", "fclk", "polarity"])
        tile_length = sum(int(tile[c][0]) for c in tile)
        tile_inverts = sum(int(tile[c][1] == "inverting") for c in tile) % 2
        for chain in sorted(top):
            flops, fabric, polarity = top[chain]
            if ((int(flops) + int(fabric)) % 2 == 1) != (polarity == "inverting"):
                fail(f"top chain {chain}: {flops} + {fabric} inverting flops can't be {polarity}")
            inverts = int(polarity == "inverting") ^ tile_inverts
            plan.append((int(flops) + int(fabric) + tile_length, inverts,
                         f"top chain {chain}: {flops} top, {fabric} fclk, {tile_length} in the tile"))
    if len(plan) != args.chains:
        fail(f"{len(plan)} chains in the reports, {args.chains} expected")

    with open(args.output, "w") as out:
        for length, inverts, _ in plan:
            out.write(f"{length} {inverts}\n")
    for length, inverts, note in plan:
        print(f"scan plan: {note}, {length} flops, {'inverting' if inverts else 'true'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

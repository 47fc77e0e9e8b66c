#!/usr/bin/env python3
# =============================================================================
# top_floorplan_check.py : top channel widths and utilisation
# =============================================================================
"""Reads the top's DEF and the LEFs of its cells, SRAMs and tile.

Channels: the sixteen tiles stand in two rows of eight, and the gap between
neighbours in a row is at most the limit. Utilisation: the top's own
standard cells (taps, end caps and fill left out) and its SRAMs, over the
core less the tiles' footprints, as the architecture counts it; the core is
the bounding box of the rows. Exits 1 on a miss and 2 on input it can't read.
"""
import argparse
import re
import sys

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_macros(paths):
    """Size (um) and class of each macro in the LEFs."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def def_layout(path):
    """Units, rows and placed components of a DEF."""
    unit = None
    rows = []
    components = []
    in_components = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words[0] == "ROW":
                site_count = (int(words[7]), int(words[9]))
                step = (int(words[11]), int(words[12]))
                rows.append((int(words[3]), int(words[4]), site_count, step, words[2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                components.append(line)
    if unit is None:
        raise ValueError("no UNITS in " + path)
    return unit, rows, components


def component_places(lines, unit):
    """(name, master, x, y, orient) of each component; no place before placement."""
    places = []
    head = re.compile(r"^-\s+(\S+)\s+(\S+)")
    placed = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in lines:
        match = head.search(line.strip())
        if not match:
            raise ValueError("unread component: " + line.strip()[:80])
        name, master = match.groups()
        where = placed.search(line)
        if where:
            _, x, y, orient = where.groups()
            places.append((name, master, int(x) / unit, int(y) / unit, orient))
        else:
            places.append((name, master, None, None, None))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="csu_tile")
    parser.add_argument("--row-height", type=float, default=0.270)
    parser.add_argument("--max-channel", type=float, default=10.0)
    parser.add_argument("--utilisation", type=float, default=0.52)
    parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()

    try:
        macros = lef_macros(args.lef)
        unit, rows, lines = def_layout(args.def_file)
        places = component_places(lines, unit)
    except (OSError, ValueError, IndexError) as fault:
        print(f"top floorplan check: {fault}")
        return 2
    if args.tile not in macros or not rows:
        print(f"top floorplan check: no LEF of {args.tile} or no rows")
        return 2

    faults = 0

    # -------------------------------------------------------------------------
    # Channels between tiles
    # -------------------------------------------------------------------------
    tile_width, tile_height = macros[args.tile]["size"]
    tiles = [p for p in places if p[1] == args.tile]
    if any(p[2] is None for p in tiles):
        print("FAIL tiles: some are not placed")
        return 1
    by_row = {}
    for name, _, x, y, _ in tiles:
        by_row.setdefault(round(y, 3), []).append((x, name))
    counts = sorted(len(row) for row in by_row.values())
    if len(tiles) != 16 or counts != [8, 8]:
        print(f"FAIL tiles: {len(tiles)} in rows of {counts}, not two rows of eight")
        faults += 1
    widest = 0.0
    for y, row in sorted(by_row.items()):
        row.sort()
        for (x_west, west), (x_east, east) in zip(row, row[1:]):
            gap = x_east - (x_west + tile_width)
            widest = max(widest, gap)
            verdict = "ok" if 0.0 <= gap <= args.max_channel else "FAIL"
            if verdict == "FAIL":
                faults += 1
            print(f"{verdict:4s} channel {west} | {east} at y {y:.3f}: {gap:.3f} um")
    print(f"FIGURE channel_max_um {widest:.3f}")

    # -------------------------------------------------------------------------
    # Utilisation of the top
    # -------------------------------------------------------------------------
    x_low = min(r[0] for r in rows) / unit
    y_low = min(r[1] for r in rows) / unit
    x_high = max((r[0] + r[2][0] * r[3][0]) for r in rows) / unit
    y_high = max(r[1] / unit + args.row_height for r in rows)
    core_area = (x_high - x_low) * (y_high - y_low)
    tile_area = len(tiles) * tile_width * tile_height
    cell_area = 0.0
    sram_area = 0.0
    unknown = set()
    for _, master, _, _, _ in places:
        if master == args.tile:
            continue
        data = macros.get(master)
        if data is None or data["size"] is None:
            unknown.add(master)
            continue
        area = data["size"][0] * data["size"][1]
        if data["class"] == "BLOCK":
            sram_area += area
        elif not NOT_LOGIC.match(master):
            cell_area += area
    if unknown:
        print(f"top floorplan check: no LEF size for {sorted(unknown)[:5]}")
        return 2
    free = core_area - tile_area
    utilisation = (cell_area + sram_area) / free
    verdict = "ok" if abs(utilisation - args.utilisation) <= args.tolerance else "FAIL"
    if verdict == "FAIL":
        faults += 1
    print(f"core {x_high - x_low:.3f} x {y_high - y_low:.3f} um, {core_area:.1f} um2; tiles {tile_area:.1f} um2")
    print(f"cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2, over {free:.1f} um2")
    print(f"{verdict:4s} top utilisation {utilisation:.3f} against {args.utilisation:.2f} +- {args.tolerance:.2f}")
    print(f"FIGURE top_utilisation {utilisation:.4f}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

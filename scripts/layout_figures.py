#!/usr/bin/env python3
# =============================================================================
# layout_figures.py : utilisation and SLVT share of a placed level
# =============================================================================
"""Reads a DEF and the cell LEFs, prints the figures and fails on a limit.

Utilisation is the standard cells' area (taps, end caps and fill left out)
over the core, as the architecture counts it for a tile; the share with taps
is printed beside it. The SLVT share is counted over the same cells.
"""
import argparse
import re
import sys

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    """Area of each macro and height of each site, in um."""
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE" and words[-1] != ";":
                    site = words[1]
                elif site and len(words) >= 4 and words[0] == "SIZE":
                    sites[site] = float(words[3])
                    site = None
                elif len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes, sites


def def_cells(path, sites):
    """Masters of the components, and the rows' area in um2."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = 0.0
    for match in re.finditer(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        count_x, count_y, step_x = (int(v) for v in match.groups()[1:4])
        core += count_x * count_y * step_x * sites[site] * unit
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    if not masters:
        sys.exit(f"layout_figures: no components in {path}")
    return masters, core / unit / unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilisation", type=float, help="target at the floorplan, checked to 1 percent point")
    parser.add_argument("--slvt-share", type=float, help="largest share of SLVT cells")
    args = parser.parse_args()

    sizes, sites = lef_sizes(args.lef)
    masters, core = def_cells(args.def_file, sites)
    missing = sorted({m for m in masters if m not in sizes})
    if missing:
        sys.exit(f"layout_figures: no LEF size for {missing[:5]}")
    logic = [m for m in masters if not NOT_LOGIC.match(m)]
    taps = [m for m in masters if m.startswith("TAPCELL")]
    area = sum(sizes[m] for m in logic)
    tap_area = sum(sizes[m] for m in taps)
    slvt = sum(1 for m in logic if m.endswith("_SL"))
    utilisation = area / core
    share = slvt / len(logic)
    print(f"cells {len(logic)} area_um2 {area:.1f} core_um2 {core:.1f}")
    print(f"utilisation {utilisation:.3f} with_taps {(area + tap_area) / core:.3f}")
    print(f"slvt_cells {slvt} slvt_share {share:.3f}")

    faults = []
    if args.utilisation is not None and abs(utilisation - args.utilisation) > 0.01:
        faults.append(f"utilisation {utilisation:.3f} is not {args.utilisation:.2f}")
    if args.slvt_share is not None and share > args.slvt_share:
        faults.append(f"SLVT share {share:.3f} over {args.slvt_share:.2f}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

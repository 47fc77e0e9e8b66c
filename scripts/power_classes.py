#!/usr/bin/env python3
# =============================================================================
# power_classes.py : sign-off's power of a level by class and component
# =============================================================================
"""Sums sign-off's power of each instance by the classes of cell_classes.py.

Reads the power run's instances.tsv, the level's routed DEF (for the clock
nets) and the LEFs. At the top, sign-off adds to each SRAM the power that
the limits state for it, and to each tile the power of the tile's own run;
both are added here the same way and shown apart. The sums are compared
with sign-off's figures in its report.json, and a difference over 0.1%
fails. Exits 1 on an instance that no class takes or a sum that differs,
and 2 on input that can't be read.
"""
import argparse
import csv
import json
import re
import sys
import tomllib

import cell_classes

TOLERANCE = 0.001
COMPONENTS = ("internal_w", "switching_w", "leakage_w", "total_w")
OWN_EXCLUDED = ("sram", "tile")


def read_instances(path):
    """Rows of sign-off's instances.tsv: (instance, cell, internal, switching, leakage, total) in W."""
    rows = []
    try:
        with open(path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            missing = [c for c in ("instance", "cell", *COMPONENTS) if c not in (reader.fieldnames or [])]
            if missing:
                raise cell_classes.InputFault(f"{path} has no column {missing}")
            for line, row in enumerate(reader, start=2):
                try:
                    values = [float(row[c]) for c in COMPONENTS]
                except (TypeError, ValueError):
                    raise cell_classes.InputFault(f"{path} line {line}: unread value")
                rows.append((row["instance"], row["cell"], *values))
    except OSError as fault:
        raise cell_classes.InputFault(str(fault))
    if not rows:
        raise cell_classes.InputFault(f"{path} has no rows")
    return rows


def block_note(report):
    """The tile power that sign-off says it counted, from the power check's notes."""
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            return match.group(1), float(match.group(2))
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="csu_tile")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw sign-off adds to each SRAM")
    parser.add_argument("--block-report", help="report.json of the tile's own power run, which the top counts")
    parser.add_argument("--own", action="store_true", help="print the level's own cells without tiles and SRAMs")
    parser.add_argument("--tsv")
    parser.add_argument("--rst")
    parser.add_argument("--title", default="Power by class and component (mW)")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        figures = report["figures"]
        rows = read_instances(args.instances)
        macros = cell_classes.read_lefs(args.lef)
        layout = cell_classes.read_def(args.def_file, want_nets=True)
        clock_drivers, _ = cell_classes.trace_clock(layout, macros)
        macro_mw = {}
        if args.limits:
            with open(args.limits, "rb") as limits:
                macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        block_mw = None
        if args.block_report:
            block_mw = json.load(open(args.block_report))["figures"]["power_mw"]
    except (OSError, KeyError, ValueError, cell_classes.InputFault) as fault:
        print(f"power_classes: {fault}")
        return 2

    # -------------------------------------------------------------------------
    # Same instances in the power run and the layout
    # -------------------------------------------------------------------------
    in_layout = {name for name, _, _ in layout["components"]}
    in_power = {row[0] for row in rows}
    if in_layout != in_power:
        print(f"FAIL the power run and the DEF differ: {len(in_power - in_layout)} instances only in the run, "
              f"{len(in_layout - in_power)} only in the DEF")
        return 1

    # -------------------------------------------------------------------------
    # Sums by class; sign-off's additions to SRAMs and tiles
    # -------------------------------------------------------------------------
    table = {}
    unknown = []
    added_by_macro = {}
    for name, cell, internal, switching, leakage, total in rows:
        key = cell_classes.classify(name, cell, clock_drivers, args.tile)
        if key is None or cell not in macros:
            unknown.append((name, cell))
            continue
        added = 0.0
        if key == "sram":
            if cell not in macro_mw:
                print(f"FAIL no stated power for SRAM {cell} in {args.limits}")
                return 1
            added = macro_mw[cell]
        elif key == "tile":
            if block_mw is None:
                print("FAIL the level has tiles and no --block-report gives their power")
                return 1
            added = block_mw
        entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value * 1e3
        entry[5] += added
        if added:
            added_by_macro.setdefault(cell, [0, 0.0])
            added_by_macro[cell][0] += 1
            added_by_macro[cell][1] += added
    for name, cell in unknown[:20]:
        print(f"FAIL no class for {name} ({cell})")
    if unknown:
        print(f"FAIL {len(unknown)} instances without a class")
        return 1
    for key in sorted(k for k in table if k.startswith("repair_other:")):
        print(f"NOTE repair cells of an unlisted prefix: {cell_classes.label(key)}, {table[key][0]} cells")

    keys = cell_classes.ordered(table)
    sums = [sum(table[k][i] for k in keys) for i in range(6)]
    counted = sums[4] + sums[5]

    # -------------------------------------------------------------------------
    # Tables
    # -------------------------------------------------------------------------
    header = ["Class", "Instances", "Internal", "Switching", "Leakage", "Liberty total", "Added by sign-off",
              "Counted"]
    lines = []
    for key in keys:
        count, internal, switching, leakage, total, added = table[key]
        lines.append([cell_classes.label(key), f"{count:,}", f"{internal:.3f}", f"{switching:.3f}",
                      f"{leakage:.4f}", f"{total:.3f}", f"{added:.3f}" if added else "", f"{total + added:.3f}"])
    if args.own:
        own = [sum(table[k][i] for k in keys if k not in OWN_EXCLUDED) for i in range(6)]
        lines.append(["Own cells (no SRAMs, no tiles)", f"{own[0]:,}", f"{own[1]:.3f}", f"{own[2]:.3f}",
                      f"{own[3]:.4f}", f"{own[4]:.3f}", "", f"{own[4]:.3f}"])
    lines.append(["All", f"{sums[0]:,}", f"{sums[1]:.3f}", f"{sums[2]:.3f}", f"{sums[3]:.4f}",
                  f"{sums[4]:.3f}", f"{sums[5]:.3f}" if sums[5] else "", f"{counted:.3f}"])
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    for row in [header] + lines:
        print("  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("class\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\tliberty_total_mw\tadded_mw\tcounted_mw\n")
            for row in lines:
                out.write("\t".join([row[0]] + [cell.replace(",", "") for cell in row[1:]]) + "\n")
    if args.rst:
        rst = [f".. list-table:: {args.title}", "   :header-rows: 1", "   :widths: 34 10 10 10 10 10 10 10", ""]
        for row in [header] + lines:
            rst.append(f"   * - {row[0]}")
            rst += [f"     - {cell}" for cell in row[1:]]
        with open(args.rst, "w") as out:
            out.write("\n".join(rst) + "\n")

    # -------------------------------------------------------------------------
    # How sign-off builds power_mw, and the comparison
    # -------------------------------------------------------------------------
    liberty_macros = sum(table.get(k, [0] * 6)[4] for k in OWN_EXCLUDED)
    parts = [f"rows {sums[4]:.3f} (of them SRAM and tile rows {liberty_macros:.3f})"]
    for cell, (count, added) in sorted(added_by_macro.items()):
        parts.append(f"{count} x {added / count:.3f} {cell} = {added:.3f}")
    print(f"power_mw built here: {' + '.join(parts)} = {counted:.3f}")
    block, noted = block_note(report)
    faults = 0
    if block is not None:
        same = block_mw is not None and abs(noted - block_mw) < 0.0005 + 1e-9
        verdict = "ok" if same else "FAIL"
        faults += 0 if same else 1
        given = "none" if block_mw is None else f"{block_mw:.3f}"
        print(f"{verdict:4s} sign-off counts each {block} with {noted:.3f} mW; the block report given reads {given} mW")
    print(f"{'':4s} {'figure':24s} {'sign-off':>12s} {'classes':>12s} {'difference':>11s}")
    for figure, mine in (("power_mw", counted), ("internal_power_mw", sums[1]),
                         ("switching_power_mw", sums[2]), ("leakage_power_mw", sums[3])):
        if figure not in figures:
            print(f"FAIL {figure} is not in {args.report}")
            faults += 1
            continue
        theirs = figures[figure]
        difference = (mine - theirs) / theirs if theirs else (0.0 if mine == 0 else float("inf"))
        verdict = "ok" if abs(difference) <= TOLERANCE else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict:4s} {figure:24s} {theirs:12.4f} {mine:12.4f} {100 * difference:+10.4f}%")
    if args.own:
        print(f"own cells, no SRAMs and no tiles: {own[4]:.3f} mW")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

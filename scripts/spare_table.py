#!/usr/bin/env python3
# =============================================================================
# spare_table.py : spare cell table of a final layout
# =============================================================================
"""Writes the spare cells of a final DEF as CSV for the hand-off.

One row a spare (instance, kind, cell, x_um, y_um, orientation), sorted by
instance; x and y are the cell's placed origin. The first line says which
script wrote the table and from which DEF. Writes nothing, and removes an
older table, when the DEF holds no spare or an unplaced one (exit 1) or
can't be read (exit 2).
"""
import argparse
import csv
import io
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import InputFault  # noqa: E402
from spare_check import SPARE_NAME, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        _, components, _ = read_def(args.def_file)
    except InputFault as fault:
        print(f"spare table: FAIL can't read the layout: {fault}")
        return 2

    spares = sorted(name for name in components if SPARE_NAME.match(name))
    unplaced = [name for name in spares if components[name][2] is None]
    if not spares or unplaced:
        print(f"spare table: FAIL {len(spares)} spares, {len(unplaced)} unplaced "
              f"({', '.join(unplaced[:5]) or 'none'}); no table written")
        return 1

    text = io.StringIO()
    text.write(f"# spare table of {os.path.basename(args.def_file)}, written by scripts/spare_table.py\n")
    table = csv.writer(text, lineterminator="\n")
    table.writerow(["instance", "kind", "cell", "x_um", "y_um", "orientation"])
    for name in spares:
        master, _, x, y, orient = components[name]
        table.writerow([name, SPARE_NAME.match(name).group(2), master, f"{x:.3f}", f"{y:.3f}", orient])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text.getvalue())
    groups = {SPARE_NAME.match(name).group(1) for name in spares}
    print(f"spare table: {len(spares)} spares in {len(groups)} groups written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# port_clock_change.py : port registers' clock and output times, release
#                        against release
# =============================================================================
"""Tables the figures that the chip's neighbours follow, for this release
beside an earlier one: the block output registers' mean clock insertion,
the trigger capture register's insertion and the worst output time from the
clk pin, each at SS and FF, with the change.

Each side is a file (or several) of the FLAT lines that flat timing prints
(scripts/flat_timing.tcl through make flat-timing): the earlier release's
as committed (runs/release_1_2_flat.txt), this release's from the flat runs'
logs. Every figure must be found once for each corner on both sides, and
each side's run must have ended in FLAT <corner> PASS; a missing, doubled
or unparsed figure fails (exit 2), as does a missing file. Writes the table
as CSV (--csv) and prints it.

Usage: port_clock_change.py --before-name 1.2 --before FILE [FILE...]
       --after-name 1.3 --after FILE [FILE...] [--csv OUT]
"""
import argparse
import csv
import re
import sys

CORNERS = ("SS", "FF")
# figure key of the FLAT line, and the row's title
FIGURES = (
    ("output_registers_mean_ps", "Block output registers (ch_*), mean insertion"),
    ("trigger_register_ps", "Trigger capture register (trig), insertion"),
    ("output_port_arrival_ps", "Worst output time from the clk pin"),
)
LINE = re.compile(r"^FLAT (SS|FF)\s+(\w+)\s+(-?[0-9]+\.[0-9]+)\s+(.*)$")
VERDICT = re.compile(r"^FLAT (SS|FF) (PASS|FAIL)\s*$")


class Missing(Exception):
    """A figure or a file that the table needs is not there."""


# -----------------------------------------------------------------------------
# Reading one side
# -----------------------------------------------------------------------------
def read_side(paths):
    """Figures {(corner, key): (value, note)} and verdicts {corner: word}."""
    figures = {}
    verdicts = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Missing(f"{path}: {error.strerror}") from error
        for line in lines:
            found = VERDICT.match(line)
            if found:
                verdicts[found.group(1)] = found.group(2)
                continue
            found = LINE.match(line)
            if not found:
                continue
            corner, key, value, rest = found.groups()
            if key not in dict(FIGURES):
                continue
            if (corner, key) in figures:
                raise Missing(f"{path}: {key} at {corner} found twice")
            note = rest.replace("stated", "", 1).strip()
            figures[(corner, key)] = (float(value), note)
    return figures, verdicts


def check_side(name, figures, verdicts):
    """Raises Missing unless every figure and a PASS verdict are there."""
    for corner in CORNERS:
        if verdicts.get(corner) != "PASS":
            raise Missing(f"release {name}: flat timing at {corner} did not end in PASS "
                          f"({verdicts.get(corner, 'no verdict line')})")
        for key, _title in FIGURES:
            if (corner, key) not in figures:
                raise Missing(f"release {name}: no {key} at {corner}")


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    try:
        before, before_verdicts = read_side(args.before)
        after, after_verdicts = read_side(args.after)
        check_side(args.before_name, before, before_verdicts)
        check_side(args.after_name, after, after_verdicts)
    except Missing as error:
        print(f"FAIL port clock change: {error}")
        return 2

    rows = []
    for key, title in FIGURES:
        for corner in CORNERS:
            old, _old_note = before[(corner, key)]
            new, new_note = after[(corner, key)]
            rows.append({
                "figure": title,
                "corner": corner,
                f"release_{args.before_name}_ps": f"{old:.1f}",
                f"release_{args.after_name}_ps": f"{new:.1f}",
                "change_ps": f"{new - old:+.1f}",
                f"release_{args.after_name}_note": new_note,
            })

    if args.csv:
        with open(args.csv, "w", newline="", encoding="utf-8") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    width = max(len(title) for _key, title in FIGURES)
    print(f"{'figure':<{width}}  corner  {args.before_name:>8}  {args.after_name:>8}  change")
    for row in rows:
        print(f"{row['figure']:<{width}}  {row['corner']:<6}  "
              f"{row[f'release_{args.before_name}_ps']:>8}  {row[f'release_{args.after_name}_ps']:>8}  "
              f"{row['change_ps']:>6}  {row[f'release_{args.after_name}_note']}")
    print(f"PASS port clock change: release {args.after_name} against {args.before_name}, "
          f"{len(rows)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())

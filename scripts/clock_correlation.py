#!/usr/bin/env python3
# =============================================================================
# clock_correlation.py : flow against sign-off parasitics, clock net by net
# =============================================================================
"""Compare two tables written by flow/csu_top/clock_correlation.tcl.

Prints one row per net (capacitance, wire delay and slew at the latest load,
late arrival there) with the difference, sign-off minus flow. Exits 1 when a
net of one table is missing from the other, when a row cannot be read, or
when the late arrival at any compared load differs by more than the bound.
"""
import csv
import sys

BOUND_PS = 3.0
FIELDS = ["net", "driver", "loads", "cap_ff", "driver_slew_ps", "load", "wire_ps", "load_slew_ps",
          "load_arrival_ps"]


def read(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        sys.exit(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
    for row in reader:
        try:
            rows[row["net"]] = {key: (row[key] if key in ("net", "driver", "load") else float(row[key]))
                                for key in FIELDS}
        except ValueError as error:
            sys.exit(f"{path}: unreadable row {row}: {error}")
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_correlation.py FLOW.csv SIGNOFF.csv")
    flow = read(sys.argv[1])
    signoff = read(sys.argv[2])
    missing = sorted(set(flow) ^ set(signoff))
    if missing:
        sys.exit(f"nets in one table only: {missing[:5]}")

    print(f"{'net':44s} {'cap fF':>15s} {'wire ps':>15s} {'slew ps':>15s} {'arrival ps':>17s} {'diff':>6s}")
    worst = 0.0
    for name in sorted(flow, key=lambda net: flow[net]["load_arrival_ps"]):
        a, b = flow[name], signoff[name]
        if a["load"] != b["load"]:
            print(f"note: {name} latest load {a['load']} (flow) against {b['load']} (sign-off)")
        diff = b["load_arrival_ps"] - a["load_arrival_ps"]
        worst = max(worst, abs(diff))
        print(f"{name[:44]:44s} {a['cap_ff']:7.2f} {b['cap_ff']:7.2f} {a['wire_ps']:7.2f} {b['wire_ps']:7.2f} "
              f"{a['load_slew_ps']:7.2f} {b['load_slew_ps']:7.2f} {a['load_arrival_ps']:8.2f} "
              f"{b['load_arrival_ps']:8.2f} {diff:6.2f}")
    print(f"FIGURE correlation nets {len(flow)} worst_arrival_difference_ps {worst:.2f} bound_ps {BOUND_PS}")
    if worst > BOUND_PS:
        print(f"correlation: arrivals differ by up to {worst:.2f} ps, more than {BOUND_PS} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()

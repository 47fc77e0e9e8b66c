#!/usr/bin/env python3
# =============================================================================
# pin_map.py : pin map tables of a level's abstract
# =============================================================================
"""Reads the abstract LEF of a level and prints its pin map as tables.

The tables give the signal pins by edge and layer, each channel's pins, the
supply pins and the obstructions. A signal pin with no shape on the die's
edge, or a channel with no pins, fails (exit 1); an abstract without a
macro, its size or any pin fails too (exit 2), so that no partial table is
printed.
"""
import argparse
import re
import sys
from collections import defaultdict

CHANNEL_BITS = 32
EDGE_NAMES = {"N": "North", "S": "South", "W": "West", "E": "East"}


def stop(message):
    print(f"pin_map: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    """Macro name, size, pins {name: (direction, use, [(layer, rect)])}, obstructions."""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^MACRO (\S+)\s*$", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        stop(f"no macro or size in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "?", use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        stop(f"no pins in {path}")
    obstructions = defaultdict(list)
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, obstructions


def edge_of(rect, width, height):
    """Edge that a shape touches, and its position along that edge (centre)."""
    x0, y0, x1, y1 = rect
    if abs(y1 - height) < 1e-3:
        return "N", (x0 + x1) / 2
    if y0 < 1e-3:
        return "S", (x0 + x1) / 2
    if x0 < 1e-3:
        return "W", (y0 + y1) / 2
    if abs(x1 - width) < 1e-3:
        return "E", (y0 + y1) / 2
    return None, None


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the level")
    args = parser.parse_args()

    macro, width, height, pins, obstructions = read_lef(args.lef)
    faults = 0

    # -------------------------------------------------------------------------
    # Signal pins by edge
    # -------------------------------------------------------------------------
    groups = defaultdict(list)
    placed = {}
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        found = [(edge_of(rect, width, height), layer, rect) for layer, rect in shapes]
        found = [(edge, position, layer, rect) for (edge, position), layer, rect in found if edge]
        if not found:
            print(f"FAIL {name}: no shape on the die's edge")
            faults += 1
            continue
        edge, position, layer, rect = found[0]
        base = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, layer, base, direction)].append(position)
        placed[name] = (edge, layer, position, rect)

    rows = []
    for (edge, layer, base, direction), positions in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        count = len(positions)
        span = f"{min(positions):.3f}" if count == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
        rows.append((EDGE_NAMES[edge], layer, f"``{base}``", direction.lower(), count, span))
    print(f"Signal pins of {macro} ({width:.3f} x {height:.3f} um), by edge. Positions are pin centres along")
    print("the edge, x on north and south, y on west and east, in um from the lower left corner.")
    print()
    print(table(("Edge", "Layer", "Port", "Dir", "Pins", "Position (um)"), rows))
    print()

    # -------------------------------------------------------------------------
    # Channel pins
    # -------------------------------------------------------------------------
    channel_data = defaultdict(list)
    channel_valid = {}
    for name, (edge, layer, position, rect) in placed.items():
        bit = bit_of(name)
        if name.startswith("ch_data["):
            channel_data[bit // CHANNEL_BITS].append((edge, position))
        elif name == "ch_valid" or name.startswith("ch_valid["):
            channel_valid[bit or 0] = (edge, position)
    if channel_data or channel_valid:
        channels = sorted(set(channel_data) | set(channel_valid))
        rows = []
        for channel in range(max(channels) + 1):
            data = channel_data.get(channel, [])
            valid = channel_valid.get(channel)
            if len(data) != CHANNEL_BITS or valid is None:
                print(f"FAIL channel {channel}: {len(data)} data pins, valid pin {'found' if valid else 'missing'}")
                faults += 1
                continue
            edges = {edge for edge, _ in data} | {valid[0]}
            if len(edges) != 1:
                print(f"FAIL channel {channel}: pins on edges {sorted(edges)}")
                faults += 1
                continue
            positions = [position for _, position in data]
            rows.append((channel, EDGE_NAMES[valid[0]],
                         f"``ch_data[{CHANNEL_BITS * channel + CHANNEL_BITS - 1}:{CHANNEL_BITS * channel}]``",
                         f"{min(positions):.3f} to {max(positions):.3f}", f"{valid[1]:.3f}"))
        print("Channel pins, x of the pin centres in um.")
        print()
        print(table(("Channel", "Edge", "Data", "Data x (um)", "ch_valid x (um)"), rows))
        print()

    # -------------------------------------------------------------------------
    # Supply pins and obstructions
    # -------------------------------------------------------------------------
    rows = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in shapes}):
            rects = sorted(rect for shape_layer, rect in shapes if shape_layer == layer)
            vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for rect in rects)
            centres = [(rect[0] + rect[2]) / 2 if vertical else (rect[1] + rect[3]) / 2 for rect in rects]
            strap = rects[0][2] - rects[0][0] if vertical else rects[0][3] - rects[0][1]
            extent = (rects[0][1], rects[0][3]) if vertical else (rects[0][0], rects[0][2])
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append((name, layer, "vertical" if vertical else "horizontal", len(rects), f"{strap:.3f}",
                         f"{min(centres):.3f} to {max(centres):.3f}",
                         "/".join(f"{step:.3f}" for step in steps) if steps else "-",
                         f"{extent[0]:.3f} to {extent[1]:.3f}"))
    if rows:
        print("Supply pins. Straps are given by their centres across their direction, and their extent along it, in um.")
        print()
        print(table(("Net", "Layer", "Straps", "Count", "Width", "Centres", "Pitch", "Extent"), rows))
        print()

    rows = []
    for layer, rects in obstructions.items():
        whole = any(rect[0] <= 1e-3 and rect[1] <= 1e-3 and abs(rect[2] - width) < 1e-3 and abs(rect[3] - height) < 1e-3
                    for rect in rects)
        rows.append((layer, len(rects), "whole outline" if whole else "part"))
    if rows:
        print("Obstructions of the abstract.")
        print()
        print(table(("Layer", "Shapes", "Covers"), rows))
        print()

    if faults:
        print(f"pin map: {faults} faults")
        return 1
    print(f"pin map: {len(placed)} signal pins, {sum(1 for pin in pins.values() if pin[1] in ('POWER', 'GROUND'))} supply pins, 0 faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())

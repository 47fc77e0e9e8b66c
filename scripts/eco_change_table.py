#!/usr/bin/env python3
# =============================================================================
# eco_change_table.py : change table of a metal-only ECO, from two DEFs
# =============================================================================
"""Writes the change table of a metal-only ECO for the hand-off.

Reads the level's DEF before the change and after it, and writes an RST
document of simple tables and a TSV of the same rows:

1. the used spares: each spare of the DEF before (spare_<group>_<kind>)
   whose connections changed or whose name is gone, with its group, kind,
   old and new name and cell (a renamed cell is found at its old place with
   its old cell);
2. each pin of the used spares, with its net before and after and the other
   pins on those nets;
3. the nets whose connections changed (new, removed, or with pins taken off
   or put on; a renamed instance's pins count as unchanged);
4. the nets routed again: every net whose wiring differs, compared as the
   set of its ROUTED, FIXED and COVER segments, with the segments only
   before and only after and the wire length before and after;
5. the counts: nets with changed pins, nets routed again, and the nets
   routed again with no pin change (named) and with changed pins and
   unchanged wiring (named); the special nets whose wiring differs.

It reports; it does not check which cells were added or moved. Exits 2 on
an input that it can't read.
"""
import argparse
import os
import re
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import InputFault, read_lefs  # noqa: E402
from spare_check import PLACEMENT, SPARE_NAME, SUPPLY, section  # noqa: E402

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SHOWN = 6


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------
def wiring_of(statement):
    """Segments of a net's wiring, each as '<status> <layer> <points and via>'."""
    segments = []
    for part in re.split(r"\s\+\s", statement)[1:]:
        words = part.split(None, 1)
        if not words or words[0] not in WIRING:
            continue
        status = words[0]
        body = words[1] if len(words) > 1 else ""
        for piece in re.split(r"\bNEW\b", body.rstrip(" ;")):
            text = " ".join(piece.split())
            if text:
                segments.append(f"{status} {text}")
    return segments


def wire_length(segments, unit):
    """Length (um) of the wire segments, from their points."""
    total = 0
    for segment in segments:
        if " RECT " in segment:
            continue
        points = POINT.findall(segment)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            try:
                point = (int(x), int(y))
            except ValueError:
                raise InputFault(f"unparsed wire point ({x} {y}) in {segment[:80]!r}")
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / unit


def read_def(path):
    """Unit, components {name: (master, place)}, nets {name: (pins, segments)} and special wiring."""
    if not os.path.isfile(path):
        raise InputFault(f"no DEF {path}")
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as fault:
        raise InputFault(f"{path}: {fault}")
    unit_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not unit_match:
        raise InputFault(f"no UNITS in {path}")
    unit = float(unit_match.group(1))
    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            raise InputFault(f"{path}: unparsed component {statement[:80]!r}")
        where = PLACEMENT.search(statement)
        components[words[0]] = (words[1], " ".join(where.groups()) if where else "UNPLACED")
    nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s|\s*;$", statement, maxsplit=1)[0]
        name, _, rest = head.partition(" ")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        if not name or re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
            raise InputFault(f"{path}: unparsed net {statement[:80]!r}")
        nets[name] = (pins, wiring_of(statement))
    special = {}
    for statement in section(text, "SPECIALNETS", path):
        name = statement.split(None, 1)[0]
        special[name] = sorted(wiring_of(statement))
    return unit, components, nets, special


# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------
def renames(before, after):
    """{old name: new name} of the instances found at the same place with the same cell under a new name."""
    gone = {}
    for name, value in before.items():
        if name not in after:
            gone.setdefault(value, []).append(name)
    mapping = {}
    for name, value in after.items():
        if name not in before and gone.get(value):
            if value[1] == "UNPLACED":
                continue
            mapping[gone[value].pop()] = name
    return mapping


def shown(items, limit=SHOWN):
    items = list(items)
    if len(items) > limit:
        return ", ".join(items[:limit]) + f" and {len(items) - limit} more"
    return ", ".join(items) or "-"


def changes(before_path, after_path, macros):
    unit, comps_a, nets_a, special_a = read_def(before_path)
    _, comps_b, nets_b, special_b = read_def(after_path)
    renamed = renames(comps_a, comps_b)
    new_name = lambda inst: renamed.get(inst, inst)

    pins_a = {net: {(new_name(i), p) for i, p in pins} for net, (pins, _) in nets_a.items()}
    pins_b = {net: set(pins) for net, (pins, _) in nets_b.items()}
    net_a = {pin: net for net, pins in pins_a.items() for pin in pins}
    net_b = {pin: net for net, pins in pins_b.items() for pin in pins}

    # Nets whose connections changed
    changed = {}
    for net in sorted(set(pins_a) | set(pins_b)):
        old, new = pins_a.get(net), pins_b.get(net)
        if old == new:
            continue
        kind = "new" if old is None else "removed" if new is None else "pins"
        changed[net] = (kind, sorted((old or set()) - (new or set())), sorted((new or set()) - (old or set())))

    # Nets routed again
    rerouted = {}
    for net in sorted(set(nets_a) | set(nets_b)):
        old = sorted(nets_a[net][1]) if net in nets_a else []
        new = sorted(nets_b[net][1]) if net in nets_b else []
        if old != new:
            only_old = sum((Counter(old) - Counter(new)).values())
            only_new = sum((Counter(new) - Counter(old)).values())
            rerouted[net] = (len(old), len(new), only_old, only_new, wire_length(old, unit), wire_length(new, unit))
    special = sorted(n for n in set(special_a) | set(special_b) if special_a.get(n) != special_b.get(n))

    # Used spares: a spare of the DEF before with a changed pin or a new name
    pins_of = {}
    for inst, pin in list(net_a) + list(net_b):
        pins_of.setdefault(inst, set()).add(pin)
    used = []
    for name in sorted(comps_a):
        match = SPARE_NAME.match(name)
        if not match:
            continue
        now = new_name(name)
        master = comps_a[name][0]
        pins = sorted(pins_of.get(now, set()))
        if macros and master in macros:
            pins = sorted(set(pins) | {p for p, d in macros[master]["pins"].items() if d["use"] not in SUPPLY})
        moved = [p for p in pins if net_a.get((now, p)) != net_b.get((now, p))]
        if now == name and not moved and name in comps_b:
            continue
        rows = []
        for pin in pins:
            direction = macros[master]["pins"][pin]["direction"] if macros and master in macros and \
                pin in macros[master]["pins"] else "-"
            old, new = net_a.get((now, pin)), net_b.get((now, pin))
            others_a = sorted(f"{i}/{p}" for i, p in pins_a.get(old, set()) if (i, p) != (now, pin))
            others_b = sorted(f"{i}/{p}" for i, p in pins_b.get(new, set()) if (i, p) != (now, pin))
            rows.append((pin, direction, old or "no net", new or "no net", others_a, others_b))
        used.append((match.group(1), match.group(2), name, now if now in comps_b else "(gone)", master, rows))
    return {"used": used, "changed": changed, "rerouted": rerouted, "special": special, "renamed": renamed,
            "nets": (len(nets_a), len(nets_b)), "components": (len(comps_a), len(comps_b))}


# -----------------------------------------------------------------------------
# Writers
# -----------------------------------------------------------------------------
def literal(text):
    return f"``{text}``" if text not in ("-", "") else "-"


def rst_table(header, rows):
    """An RST simple table; empty cells are '-'. No rows: 'None.'"""
    if not rows:
        return "None.\n"
    rows = [[str(c) if str(c) != "" else "-" for c in row] for row in rows]
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) if rows else len(header[i])
              for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write(result, args, seconds):
    used, changed, rerouted = result["used"], result["changed"], result["rerouted"]
    quiet = [n for n in rerouted if n not in changed]
    stale = [n for n in changed if n not in rerouted and changed[n][0] != "removed"]
    counts = [
        ("used spares", len(used)),
        ("instances renamed", len(result["renamed"])),
        ("nets with changed pins", len(changed)),
        ("nets routed again", len(rerouted)),
        ("nets routed again with no pin change", len(quiet)),
        ("nets with changed pins and unchanged wiring", len(stale)),
        ("special nets whose wiring differs", len(result["special"])),
    ]
    before, after = os.path.relpath(args.before), os.path.relpath(args.after)

    # RST
    title = args.title
    parts = [f"{title}\n{'=' * len(title)}\n",
             f"Generated by scripts/eco_change_table.py from ``{before}`` (before, "
             f"{result['components'][0]} components, {result['nets'][0]} nets) and ``{after}`` (after, "
             f"{result['components'][1]} components, {result['nets'][1]} nets). Names are given as in the DEF, "
             "a renamed instance by its new name.\n"]
    parts.append("1. Used spares\n--------------\n")
    parts.append(rst_table(["Group", "Kind", "Old name", "New name", "Cell"],
                           [[g, k, literal(o), literal(n), literal(c)] for g, k, o, n, c, _ in used]))
    parts.append("2. Pins of the used spares\n--------------------------\n")
    parts.append(f"The other pins of a net are shown up to {SHOWN}; the TSV lists them all.\n")
    rows = []
    for _, _, _, name, _, pins in used:
        for pin, direction, old, new, others_a, others_b in pins:
            rows.append([literal(f"{name}/{pin}"), direction, literal(old), literal(new),
                         shown(literal(o) for o in others_b) if new != "no net" else "-"])
    parts.append(rst_table(["Pin", "Direction", "Net before", "Net after", "Other pins on the net after"], rows))
    parts.append("3. Nets whose connections changed\n---------------------------------\n")
    parts.append(rst_table(["Net", "Change", "Pins taken off", "Pins put on", "Routed again"],
                           [[literal(n), k, shown(literal(f"{i}/{p}") for i, p in off),
                             shown(literal(f"{i}/{p}") for i, p in on), "yes" if n in rerouted else "no"]
                            for n, (k, off, on) in changed.items()]))
    parts.append("4. Nets routed again\n--------------------\n")
    parts.append("Segments: the wiring statements of a net (ROUTED, FIXED, COVER), compared as a set; "
                 "length: the wire length of the segments, in um.\n")
    parts.append(rst_table(["Net", "Pins changed", "Segments before", "Segments after", "Only before",
                            "Only after", "Length before", "Length after"],
                           [[literal(n), "yes" if n in changed else "no", a, b, oa, ob, f"{la:.3f}", f"{lb:.3f}"]
                            for n, (a, b, oa, ob, la, lb) in rerouted.items()]))
    parts.append("5. Counts\n---------\n")
    parts.append(rst_table(["Figure", "Value", "Nets"],
                           [[f, v, shown(literal(n) for n in (quiet if f.startswith("nets routed again with")
                                                              else stale if f.startswith("nets with changed pins and")
                                                              else result["special"] if f.startswith("special")
                                                              else []))]
                            for f, v in counts]))
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as out:
        out.write("\n".join(parts))

    # TSV: one header line (#) before each record kind
    lines = [f"# ECO change table, generated by scripts/eco_change_table.py from {before} and {after}"]
    lines.append("#spare\tgroup\tkind\told_name\tnew_name\tcell")
    lines += [f"spare\t{g}\t{k}\t{o}\t{n}\t{c}" for g, k, o, n, c, _ in used]
    lines.append("#pin\tinstance\tpin\tdirection\tnet_before\tnet_after\tother_pins_before\tother_pins_after")
    for _, _, _, name, _, pins in used:
        for pin, direction, old, new, others_a, others_b in pins:
            lines.append(f"pin\t{name}\t{pin}\t{direction}\t{old}\t{new}\t{' '.join(others_a) or '-'}\t"
                         f"{' '.join(others_b) or '-'}")
    lines.append("#net\tnet\tchange\tpins_taken_off\tpins_put_on\trouted_again")
    lines += [f"net\t{n}\t{k}\t{' '.join(f'{i}/{p}' for i, p in off) or '-'}\t"
              f"{' '.join(f'{i}/{p}' for i, p in on) or '-'}\t{'yes' if n in rerouted else 'no'}"
              for n, (k, off, on) in changed.items()]
    lines.append("#route\tnet\tpins_changed\tsegments_before\tsegments_after\tonly_before\tonly_after\t"
                 "length_before_um\tlength_after_um")
    lines += [f"route\t{n}\t{'yes' if n in changed else 'no'}\t{a}\t{b}\t{oa}\t{ob}\t{la:.3f}\t{lb:.3f}"
              for n, (a, b, oa, ob, la, lb) in rerouted.items()]
    lines.append("#count\tfigure\tvalue\tnets")
    for figure, value in counts:
        nets = quiet if figure.startswith("nets routed again with") else stale \
            if figure.startswith("nets with changed pins and") else result["special"] \
            if figure.startswith("special") else []
        lines.append(f"count\t{figure}\t{value}\t{' '.join(nets) or '-'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.tsv)), exist_ok=True)
    with open(args.tsv, "w") as out:
        out.write("\n".join(lines) + "\n")

    for _, kind, old, new, cell, pins in used:
        print(f"eco change table: used {old} -> {new} ({cell}), {sum(p[2] != p[3] for p in pins)} pins moved")
    for figure, value in counts:
        print(f"eco change table: {figure}: {value}")
    if quiet:
        print(f"eco change table: routed again with no pin change: {shown(quiet, 20)}")
    if stale:
        print(f"eco change table: changed pins and unchanged wiring: {shown(stale, 20)}")
    print(f"eco change table: wrote {args.rst} and {args.tsv}, {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="the level's DEF before the change")
    parser.add_argument("--after", required=True, help="the level's DEF after the change")
    parser.add_argument("--lef", nargs="+", help="LEFs, to list every signal pin of a used spare with its direction")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--title", default="ECO change table")
    args = parser.parse_args()
    started = time.time()
    try:
        macros = read_lefs(args.lef)[1] if args.lef else None
        result = changes(args.before, args.after, macros)
        write(result, args, time.time() - started)
    except InputFault as fault:
        print(f"FAIL eco change table can't run: {fault}")
        return 2
    except (KeyError, ValueError, IndexError) as fault:
        print(f"FAIL eco change table can't read its input: {type(fault).__name__} {fault}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

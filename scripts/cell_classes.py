#!/usr/bin/env python3
# =============================================================================
# cell_classes.py : cells and area of a layout by class
# =============================================================================
"""Counts the components of a DEF and their LEF area by class.

Every component lands in exactly one class, by its cell, its name and the
clock nets that it drives (traced back from every clock pin through
buffers, inverters and clock gates). Taps, fillers, SRAMs and tiles are
counted apart from the cell area. The utilisation is computed as the
project's floorplan check computes it and compared with that check's own
figure. Exits 1 on a component that no class takes or a utilisation that
differs from the check's, and 2 on input that can't be read.
"""
import argparse
import os
import re
import subprocess
import sys

# -----------------------------------------------------------------------------
# Class rules
# -----------------------------------------------------------------------------
TAP = re.compile(r"^TAPCELL")
FILLER = re.compile(r"^(FILLER|DECAP)")
SRAM = re.compile(r"^fakeram")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_)")
SPARE_NAME = re.compile(r"^spare_")
SCAN_NAME = re.compile(r"(_scan_mux|^scan_en_inverter)$")
SYNTH_LEAF = re.compile(r"^_\d+_$")
TOOL_NAME = re.compile(r"^([A-Za-z_]*[A-Za-z])_?\d+$")

# Names that the layout tool gives the cells it adds, by the limit that made them
REPAIR_PREFIXES = {
    "load_slew": "repair_slew",
    "max_length": "repair_length",
    "fanout": "repair_fanout",
    "rebuffer": "repair_setup",
    "split": "repair_setup",
    "remap": "repair_remap",
    "hold": "repair_hold",
    "input": "port",
    "output": "port",
}

# Key, label, and whether the class counts in the cell area
CLASSES = [
    ("logic", "Logic", True),
    ("inverter", "Inverters", True),
    ("register", "Registers and latches", True),
    ("clock_gate", "Clock gates", True),
    ("clock", "Clock network", True),
    ("scan", "Scan multiplexers and their enable inverter", True),
    ("repair_slew", "Slew and capacitance repair (load_slew)", True),
    ("repair_fanout", "Fan-out repair (fanout)", True),
    ("repair_length", "Wire-length repair (max_length)", True),
    ("repair_setup", "Setup repair buffers (rebuffer, split)", True),
    ("repair_remap", "Setup repair, rebuilt logic (remap)", True),
    ("repair_hold", "Hold buffers (hold)", True),
    ("port", "Port buffers (input, output)", True),
    ("tie", "Ties", True),
    ("spare", "Spare cells", True),
    ("tap", "Taps", False),
    ("filler", "Fillers", False),
    ("sram", "SRAMs", False),
    ("tile", "Tiles", False),
]
LABELS = {key: label for key, label, _ in CLASSES}
IN_CELL_AREA = {key for key, _, counted in CLASSES if counted}


class InputFault(Exception):
    """An input that is missing or can't be read."""


def label(key):
    """Printed name of a class, other repair prefixes included."""
    if key.startswith("repair_other:"):
        return "Repair, other prefix (" + key.split(":", 1)[1] + ")"
    return LABELS[key]


def ordered(keys):
    """Classes in table order, other repair prefixes after the known repair kinds."""
    known = [key for key, _, _ in CLASSES]
    others = sorted(k for k in keys if k not in known)
    order = []
    for key in known:
        order.append(key)
        if key == "repair_hold":
            order.extend(others)
    return [k for k in order if k in keys]


def classify(name, master, clock_drivers, tile="csu_tile"):
    """Class key of one instance, or None when no rule takes it."""
    leaf = name.split(".")[-1]
    if master == tile:
        return "tile"
    if SRAM.match(master):
        return "sram"
    if TAP.match(master):
        return "tap"
    if FILLER.match(master):
        return "filler"
    if SPARE_NAME.match(leaf):
        return "spare"
    if CLOCK_GATE.match(master):
        return "clock_gate"
    if SEQUENTIAL.match(master):
        return "register"
    if CLOCK_NAME.match(leaf) or name in clock_drivers:
        return "clock"
    if TIE.match(master):
        return "tie"
    if SCAN_NAME.search(leaf):
        return "scan"
    tool = TOOL_NAME.match(leaf)
    if tool and tool.group(1) in REPAIR_PREFIXES:
        return REPAIR_PREFIXES[tool.group(1)]
    if SYNTH_LEAF.match(leaf) or "$" in leaf:
        return "inverter" if INVERTER.match(master) else "logic"
    if tool and (BUFFER.match(master) or INVERTER.match(master)):
        return "repair_other:" + tool.group(1)
    return None


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lefs(paths):
    """Size, class and pins (direction, use) of each macro in the LEFs."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as fault:
            raise InputFault(str(fault))
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                macro_name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS" and len(words) >= 2:
                macro["class"] = words[1]
            elif words[:2] == ["END", macro_name]:
                macro = None
    return macros


def unescape(name):
    """A DEF name as sign-off's reports spell it."""
    return name.replace("\\", "")


def statements(lines):
    """Statements of a DEF section, each from '-' to its ';'."""
    words = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and words:
            raise InputFault("statement not closed: " + " ".join(words[:4]))
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    if words:
        raise InputFault("statement not closed: " + " ".join(words[:4]))


def route_lengths(words, unit):
    """Routed length (um) by layer of one net's wiring."""
    lengths = {}
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / unit
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            index = close + 1
            continue
        if word in ("+", ";"):
            layer = None
            last = None
        index += 1
    return lengths


def read_def(path, want_nets=False, want_routes=False):
    """Units, rows, components, and optionally nets with routed lengths."""
    try:
        handle = open(path)
    except OSError as fault:
        raise InputFault(str(fault))
    unit = None
    rows = []
    components = []
    nets = {}
    routes = {}
    section = None
    body = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    body = []
                    if section == "NETS" and not want_nets:
                        section = "SKIP"
                continue
            if words[:2] == ["END", section] or (section == "SKIP" and words[:2] == ["END", "NETS"]):
                if section == "COMPONENTS":
                    for statement in statements(body):
                        place = None
                        for key in ("PLACED", "FIXED", "COVER"):
                            if key in statement:
                                at = statement.index(key)
                                place = (int(statement[at + 2]) / unit, int(statement[at + 3]) / unit)
                        components.append((unescape(statement[1]), statement[2], place))
                elif section == "NETS":
                    for statement in statements(body):
                        name = unescape(statement[1])
                        connections = []
                        index = 2
                        while index < len(statement) and statement[index] == "(":
                            connections.append((unescape(statement[index + 1]), statement[index + 2]))
                            index += 4
                        nets[name] = connections
                        if want_routes:
                            routes[name] = route_lengths(statement[index:], unit)
                section = None
                body = []
                continue
            if section != "SKIP":
                body.append(line)
    if unit is None or not components:
        raise InputFault("no UNITS or no COMPONENTS in " + path)
    if want_nets and not nets:
        raise InputFault("no NETS in " + path)
    return {"unit": unit, "rows": rows, "components": components, "nets": nets, "routes": routes}


# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------
def connectivity(layout, macros):
    """Driver of each net, and each instance's input nets by pin."""
    masters = {name: master for name, master, _ in layout["components"]}
    driver = {}
    inputs = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            master = masters.get(instance)
            if master is None or master not in macros:
                raise InputFault(f"net {net} reaches {instance}, which has no component or LEF")
            direction = macros[master]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                inputs.setdefault(instance, {})[pin] = net
    return masters, driver, inputs


def clock_sinks(layout, macros, masters, block_clock_pins):
    """Nets of every clock pin: cells' pins of use CLOCK, and the blocks' clock pins."""
    sinks = set()
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            data = macros[masters[instance]]
            use = data["pins"].get(pin, {}).get("use")
            if use == "CLOCK" or (data["class"] == "BLOCK" and pin in block_clock_pins):
                sinks.add(net)
    return sinks


def trace_clock(layout, macros, block_clock_pins=("clk",)):
    """Cells that drive a clock net, and the clock nets, traced from the clock pins."""
    masters, driver, inputs = connectivity(layout, macros)
    pending = list(clock_sinks(layout, macros, masters, block_clock_pins))
    clock_nets = set()
    drivers = set()
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            continue
        instance = source[0]
        drivers.add(instance)
        master = masters[instance]
        pins = inputs.get(instance, {})
        if CLOCK_GATE.match(master):
            if "CLK" in pins:
                pending.append(pins["CLK"])
        elif BUFFER.match(master) or INVERTER.match(master):
            pending.extend(pins.values())
    return drivers, clock_nets


# -----------------------------------------------------------------------------
# Utilisation, as the project's checks count it
# -----------------------------------------------------------------------------
def top_utilisation(layout, macros, tile, row_height):
    """Own cells and SRAMs over the core less the tiles, as the top's floorplan check counts."""
    unit = layout["unit"]
    rows = layout["rows"]
    x_low = min(r[0] for r in rows) / unit
    y_low = min(r[1] for r in rows) / unit
    x_high = max(r[0] + r[2] * r[4] for r in rows) / unit
    y_high = max(r[1] / unit + row_height for r in rows)
    core = (x_high - x_low) * (y_high - y_low)
    width, height = macros[tile]["size"]
    tiles = sum(1 for _, master, _ in layout["components"] if master == tile)
    return core - tiles * width * height


def tile_core(layout, macros):
    """Area of the rows, as the tile's utilisation counts it."""
    unit = layout["unit"]
    site_height = 0.270
    return sum(r[2] * r[3] * r[4] / unit * site_height for r in layout["rows"])


def check_figure(command):
    """The figure line of one of the project's checks."""
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise InputFault("check could not run: " + " ".join(command[:2]) + "\n" + result.stdout + result.stderr)
    return result.stdout


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def count_classes(layout, macros, clock_drivers, tile):
    """Cells and area by class; the instances that no class takes."""
    table = {}
    unknown = []
    for name, master, _ in layout["components"]:
        key = classify(name, master, clock_drivers, tile)
        if key is None or master not in macros or macros[master]["size"] is None:
            unknown.append((name, master))
            continue
        width, height = macros[master]["size"]
        row = table.setdefault(key, [0, 0.0])
        row[0] += 1
        row[1] += width * height
    return table, unknown


def write_tables(table, title, tsv_path, rst_path):
    """TSV and reStructuredText list-table of the classes."""
    keys = ordered(table)
    cell_count = sum(table[k][0] for k in keys if k in IN_CELL_AREA or k.startswith("repair_other:"))
    cell_area = sum(table[k][1] for k in keys if k in IN_CELL_AREA or k.startswith("repair_other:"))
    lines = ["class\tcells\tarea_um2\tshare_of_cell_area"]
    rst = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 50 15 20 15", "",
           "   * - Class", "     - Cells", "     - Area (um2)", "     - Share of cell area"]
    for key in keys:
        count, area = table[key]
        counted = key in IN_CELL_AREA or key.startswith("repair_other:")
        share = f"{100.0 * area / cell_area:.1f}%" if counted and cell_area else "apart"
        lines.append(f"{label(key)}\t{count}\t{area:.2f}\t{share}")
        rst += [f"   * - {label(key)}", f"     - {count:,}", f"     - {area:,.1f}", f"     - {share}"]
    lines.append(f"Cells in the cell area\t{cell_count}\t{cell_area:.2f}\t100.0%")
    rst += ["   * - Cells in the cell area", f"     - {cell_count:,}", f"     - {cell_area:,.1f}", "     - 100.0%"]
    for path, text in ((tsv_path, lines), (rst_path, rst)):
        if path:
            with open(path, "w") as out:
                out.write("\n".join(text) + "\n")
    return cell_count, cell_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="csu_tile", help="the hardened tile's cell at the top")
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--row-height", type=float, default=0.270)
    parser.add_argument("--tsv")
    parser.add_argument("--rst")
    parser.add_argument("--title", default="Cells and area by class")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        layout = read_def(args.def_file, want_nets=True)
        clock_drivers, clock_nets = trace_clock(layout, macros)
    except (InputFault, ValueError, IndexError) as fault:
        print(f"cell_classes: {fault}")
        return 2

    table, unknown = count_classes(layout, macros, clock_drivers, args.tile)
    for name, master in unknown[:20]:
        print(f"FAIL no class for {name} ({master})")
    if unknown:
        print(f"FAIL {len(unknown)} components without a class")
        return 1

    masters = {name: master for name, master, _ in layout["components"]}
    named = {n for n in masters if CLOCK_NAME.match(n.split(".")[-1])}
    traced_only = {n for n in clock_drivers
                   if classify(n, masters[n], clock_drivers, args.tile) == "clock"
                   and classify(n, masters[n], set(), args.tile) != "clock"}
    print(f"clock nets {len(clock_nets)}, cells driving them {len(clock_drivers)}; "
          f"named clock cells {len(named)}, of them off every clock net {len(named - clock_drivers)}; "
          f"put in the clock class by the trace alone {len(traced_only)}")
    others = sorted(k for k in table if k.startswith("repair_other:"))
    for key in others:
        print(f"NOTE repair cells of an unlisted prefix: {label(key)}, {table[key][0]} cells")

    cell_count, cell_area = write_tables(table, args.title, args.tsv, args.rst)
    for key in ordered(table):
        count, area = table[key]
        print(f"{label(key):48s} {count:8d} {area:12.2f}")
    print(f"{'Cells in the cell area':48s} {cell_count:8d} {cell_area:12.2f}")

    # -------------------------------------------------------------------------
    # Utilisation against the project's own check
    # -------------------------------------------------------------------------
    here = os.path.dirname(os.path.abspath(__file__))
    sram_area = table.get("sram", [0, 0.0])[1]
    try:
        if args.level == "top":
            free = top_utilisation(layout, macros, args.tile, args.row_height)
            utilisation = (cell_area + sram_area) / free
            text = check_figure([sys.executable, os.path.join(here, "top_floorplan_check.py"),
                                 "--def", args.def_file, "--lef", *args.lef, "--tile", args.tile])
            match = re.search(r"^FIGURE top_utilisation (\S+)", text, re.M)
            print(f"utilisation {100 * utilisation:.2f}% = (cells {cell_area:.1f} + SRAMs {sram_area:.1f}) "
                  f"/ (core less tiles {free:.1f}) um2")
            digits = 4
        else:
            core = tile_core(layout, macros)
            utilisation = cell_area / core
            text = check_figure([sys.executable, os.path.join(here, "layout_figures.py"),
                                 "--def", args.def_file, "--lef", *args.lef])
            match = re.search(r"^utilisation (\S+)", text, re.M)
            print(f"utilisation {100 * utilisation:.2f}% = cells {cell_area:.1f} / rows {core:.1f} um2")
            digits = 3
    except (InputFault, KeyError, TypeError, ValueError) as fault:
        print(f"cell_classes: {fault}")
        return 2
    if not match:
        print("FAIL the project's check printed no utilisation")
        return 1
    theirs = float(match.group(1))
    verdict = "ok" if abs(round(utilisation, digits) - theirs) < 0.5 * 10 ** -digits + 1e-12 else "FAIL"
    print(f"{verdict:4s} utilisation {utilisation:.{digits}f} here, {theirs:.{digits}f} from the project's check")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())

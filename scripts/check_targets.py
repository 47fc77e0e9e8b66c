#!/usr/bin/env python3
# =============================================================================
# check_targets.py : placed level against floorplan and scan targets
# =============================================================================
"""Holds a placed level and its flow settings to the floorplan and scan plan.

Reads the placed DEF, the floorplan DEF, the LEFs and the level's setup.tcl
(through tclsh), and checks utilisation, keep-outs, pin edges, pin and grid
layers, macro orientations and the scan chains. Each check prints its figure
and its limit. Exits 1 when a check fails and 2 when an input is missing or
can't be read.

Spare cells are the one exception to the scan plan. An instance named by
the spare pattern (^spare_<group>_) is a spare, and a spare flop is a scan
flop that is kept off the chains until an ECO uses it. Spare flops are not
counted in "scan flops on a chain", and their SE pins are not counted in
"scan enable". The check "spare flops off the chains" holds every one of
them off every traced chain. A flop without a scan input counts as a scan
flop when a scan multiplexer drives its D: an AO22 one of whose pairs has
a pin that the scan_en port reaches through buffers alone, whose other
pair has a pin that it reaches through one inverter more, and whose output
drives that D and nothing else. A chain enters it at the first pair's
other pin and leaves at the flop's output. Every
other flop without a scan input fails "flops without scan", spare or not.
"""
import argparse
import bisect
import os
import re
import subprocess
import sys

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
LOCKUP = re.compile(r"^DLL")
SCAN_MUX = re.compile(r"^AO22x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# Spare cells for metal-only changes; their flops stay off the chains
SPARE = re.compile(r"^spare_\d+_")

# Layer and pin targets by level (Architecture, section 5: tiles M1-M6 with
# power pins on M6; top signals M1-M7, M8-M9 power, fed at M9 pins).
LEVEL_TARGETS = {
    "tile": {"top_signal_layer": "M6", "power_pin_layer": "M6", "top_grid_layer": "M6"},
    "top": {"top_signal_layer": "M7", "power_pin_layer": "M9", "top_grid_layer": "M9"},
}


class InputFault(Exception):
    """An input that is missing or can't be read."""


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_settings(path):
    """Scalar globals of a level's setup.tcl, as tclsh evaluates them."""
    if not os.path.isfile(path):
        raise InputFault(f"no settings file {path}")
    script = (
        "set ::env(BUILD_DIR) unused\n"
        "if {![info exists ::env(LAYOUT_DONT_USE)]} { set ::env(LAYOUT_DONT_USE) unused }\n"
        f"source {{{os.path.abspath(path)}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} { continue }\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise InputFault(f"tclsh could not read {path}: {run.stderr.strip()[:200]}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Routing layers in order, and each macro's size, class and pins."""
    layers = []
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputFault(f"no LEF {path}")
        macro = pin = layer = None
        pin_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    if layer not in layers:
                        layers.append(layer)
                elif layer and words == ["END", layer]:
                    layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "class": None, "pins": {}}
                elif macro and pin is None and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and pin is None and words[0] == "CLASS":
                    macros[macro]["class"] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "LAYER":
                    pin_layer = words[1]
                elif pin and words[0] == "RECT":
                    box = [float(v) for v in words[1:5]]
                    macros[macro]["pins"][pin]["rects"].append((pin_layer, box))
                elif pin and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return layers, macros


def def_statements(text, section):
    """Statements ('- ... ;') of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r"(?:^|\n)\s*-\s", body) if s.strip()]


def read_def(path):
    """Units, die, rows, components, pins, nets and special wiring layers."""
    if not os.path.isfile(path):
        raise InputFault(f"no DEF {path}")
    text = open(path).read()
    unit_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not unit_match or not die_match:
        raise InputFault(f"no UNITS or DIEAREA in {path}")
    unit = float(unit_match.group(1))
    die = [int(v) / unit for v in die_match.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
        rows.append((x / unit, y / unit, nx, ny, sx / unit, sy / unit))

    components = {}
    statements = def_statements(text, "COMPONENTS")
    if statements is None:
        raise InputFault(f"no COMPONENTS in {path}")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in statements:
        words = statement.split()
        where = place.search(statement)
        if where:
            status, x, y, orient = where.groups()
            components[words[0]] = (words[1], status, int(x) / unit, int(y) / unit, orient)
        else:
            components[words[0]] = (words[1], None, None, None, None)

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        name = statement.split()[0]
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        where = place.search(statement)
        pins[name] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": re.findall(r"\+ LAYER (\S+)", statement),
            "at": (int(where.group(2)) / unit, int(where.group(3)) / unit) if where else None,
        }

    nets = {}
    statements = def_statements(text, "NETS")
    if statements is None:
        raise InputFault(f"no NETS in {path}")
    for statement in statements:
        name = statement.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS") or []:
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|Pad)\b", statement))
    return {"unit": unit, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers}


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
class Results:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def check(self, name, passed, figure, limit):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (limit {limit})")

    @staticmethod
    def note(text):
        print(f"     {text}")


def layer_index(layers, name):
    if name not in layers:
        raise InputFault(f"layer {name} is not a routing layer of the technology LEF")
    return layers.index(name)


def layer_range_top(text):
    """Highest layer of a setting such as M2-M6."""
    return text.split("-")[-1].strip()


# -----------------------------------------------------------------------------
# Utilisation
# -----------------------------------------------------------------------------
def core_of(layout):
    rows = layout["rows"]
    if not rows:
        raise InputFault("no rows in the floorplan DEF")
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    return x0, y0, x1, rows


def check_utilisation(results, level, floorplan, macros, target, tolerance, settings, tile_master):
    masters = [c[0] for c in floorplan["components"].values()]
    unknown = sorted({m for m in masters if m not in macros or macros[m]["size"] is None})
    if unknown:
        raise InputFault(f"no LEF size for {unknown[:5]}")
    area = lambda m: macros[m]["size"][0] * macros[m]["size"][1]
    if level == "tile":
        row_height = float(settings["row_height"])
        core = sum(r[2] * r[4] * row_height for r in floorplan["rows"])
        used = sum(area(m) for m in masters if macros[m]["class"] == "CORE" and not NOT_LOGIC.match(m))
        results.check("flow setting core_utilisation", abs(float(settings["core_utilisation"]) - target) < 1e-9,
                      settings["core_utilisation"], f"= {target:.2f}")
    else:
        row_height = float(settings["row_height"])
        x0, y0, x1, rows = core_of(floorplan)
        y1 = max(r[1] + row_height for r in rows)
        tiles = [m for m in masters if m == tile_master]
        core = (x1 - x0) * (y1 - y0) - len(tiles) * area(tile_master)
        used = sum(area(m) for m in masters if m != tile_master and not NOT_LOGIC.match(m))
    figure = used / core
    results.check("utilisation at the floorplan", abs(figure - target) <= tolerance,
                  f"{figure:.3f} ({used:.1f} of {core:.1f} um2)", f"{target:.2f} +- {tolerance:.2f}")


# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------
def pin_edge(pin, die, reach=1.0):
    """Die edge that a pin lies on, or None."""
    x, y = pin["at"]
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= reach else None


def check_pin_edges(results, layout, planned):
    """planned: list of (pin name, edge, x range or None)."""
    wrong = []
    for name, edge, span in planned:
        pin = layout["pins"][name]
        if pin["at"] is None:
            wrong.append(f"{name} not placed")
            continue
        found = pin_edge(pin, layout["die"])
        if found != edge:
            wrong.append(f"{name} on {found or 'no edge'}, planned {edge}")
        elif span and not (span[0] <= pin["at"][0] <= span[1]):
            wrong.append(f"{name} at x {pin['at'][0]:.3f}, outside {span[0]:.3f}-{span[1]:.3f}")
    results.check("pins on their planned edges", not wrong and planned,
                  f"{len(planned) - len(wrong)} of {len(planned)}", "all")
    for text in wrong[:8]:
        Results.note(text)


def check_layers(results, layout, layers, settings, targets):
    top_signal = targets["top_signal_layer"]
    limit = layer_index(layers, top_signal)
    signal_pins = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    high = [f"{n} on {l}" for n, p in signal_pins.items() for l in p["layers"] if layer_index(layers, l) > limit]
    bare = [n for n, p in signal_pins.items() if not p["layers"]]
    results.check("signal pin layers", not high and not bare and signal_pins,
                  f"{len(high)} pin shapes above {top_signal}, {len(bare)} pins without a shape, "
                  f"{len(signal_pins)} pins", f"none above {top_signal}")
    for text in (high + bare)[:5]:
        Results.note(text)

    power = {n: p for n, p in layout["pins"].items() if p["use"] in ("POWER", "GROUND")}
    uses = sorted({p["use"] for p in power.values()})
    pin_layers = sorted({l for p in power.values() for l in p["layers"]})
    wanted = targets["power_pin_layer"]
    results.check("supply pin layers", uses == ["GROUND", "POWER"] and pin_layers == [wanted],
                  f"{', '.join(sorted(power))} on {', '.join(pin_layers) or 'nothing'}", f"power and ground on {wanted}")

    grid = sorted(layout["special_layers"], key=lambda l: layer_index(layers, l))
    grid_top = targets["top_grid_layer"]
    results.check("supply grid layers", grid and layer_index(layers, grid[-1]) <= layer_index(layers, grid_top),
                  ", ".join(grid) or "no grid", f"none above {grid_top}")

    for setting in ("signal_layers", "clock_layers", "pin_hor_layer", "pin_ver_layer"):
        value = settings.get(setting)
        if value is None:
            raise InputFault(f"setting {setting} is missing")
        results.check(f"flow setting {setting}", layer_index(layers, layer_range_top(value)) <= limit,
                      value, f"up to {top_signal}")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
class Netlist:
    """Connectivity of the placed DEF with pin directions from the LEFs."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = {}
        for net, members in layout["nets"].items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
        missing = sorted({layout["components"][i][0] for i, p in self.net_of if i != "PIN"
                          and i in layout["components"] and layout["components"][i][0] not in macros})
        if missing:
            raise InputFault(f"no LEF for {missing[:5]}")

    def master(self, inst):
        return self.macros[self.layout["components"][inst][0]]

    def master_name(self, inst):
        return self.layout["components"][inst][0]

    def outputs(self, inst):
        pins = self.master(inst)["pins"]
        return [p for p, d in pins.items() if d["direction"] == "OUTPUT" and d["use"] not in ("POWER", "GROUND")]

    def inputs(self, inst):
        pins = self.master(inst)["pins"]
        return [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]

    def is_pass_through(self, inst):
        return (PASS_THROUGH.match(self.master_name(inst)) is not None
                and len(self.inputs(inst)) == 1 and len(self.outputs(inst)) == 1)

    def reach(self, net, stop, passed=None):
        """Pins that net reaches through buffers and inverters; stop(inst, pin) picks them.

        passed, a set, collects every net on the way."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if passed is not None:
                passed.add(current)
            for inst, pin in self.layout["nets"].get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif inst not in self.layout["components"]:
                    raise InputFault(f"net {current} names unknown instance {inst}")
                elif stop(inst, pin):
                    found.append((inst, pin))
                elif self.is_pass_through(inst) and pin in self.inputs(inst):
                    todo.append(self.net_of.get((inst, self.outputs(inst)[0])))
        return found


def scan_muxes(netlist):
    """{flop: (multiplexer, chain pin)} for each flop behind a scan multiplexer.

    The scan_en port's nets are followed through buffers and inverters, each
    with its polarity. A multiplexer is an AO22 with one pin of one pair on
    a true net and one pin of the other pair on an inverted one, and Y on
    one flop's D alone; the true pair's other pin is the chain's. Timing
    repair may swap a pair's pins, which are alike, so either pin may be
    the chain's."""
    layout = netlist.layout
    start = layout["pins"].get("scan_en")
    polarity = {}
    todo = [(start["net"], True)] if start else []
    while todo:
        net, true = todo.pop()
        if net is None or net in polarity:
            continue
        polarity[net] = true
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN" or pin not in netlist.inputs(inst) or len(netlist.outputs(inst)) != 1:
                continue
            name = netlist.master_name(inst)
            if BUFFER.match(name) or INVERTER.match(name):
                todo.append((netlist.net_of.get((inst, netlist.outputs(inst)[0])),
                             true if BUFFER.match(name) else not true))
    muxes = {}
    for inst, component in layout["components"].items():
        if not SCAN_MUX.match(component[0]):
            continue
        chain = None
        for first, second in ((("A1", "A2"), ("B1", "B2")), (("B1", "B2"), ("A1", "A2"))):
            enable = [p for p in first if polarity.get(netlist.net_of.get((inst, p))) is True]
            inverse = [p for p in second if polarity.get(netlist.net_of.get((inst, p))) is False]
            if len(enable) == 1 and len(inverse) == 1:
                chain = [p for p in first if p not in enable][0]
        if chain is None:
            continue
        loads = [m for m in layout["nets"].get(netlist.net_of.get((inst, "Y")), []) if m != (inst, "Y")]
        if len(loads) == 1 and loads[0][0] != "PIN" and loads[0][1] == "D" \
                and "CLK" in netlist.master(loads[0][0])["pins"]:
            muxes[loads[0][0]] = (inst, chain)
    return muxes


def scan_element_exit(netlist, inst, pin, mux_flops):
    """Where the chain leaves an element entered at pin: (instance, pin), or None."""
    master = netlist.master(inst)
    if pin == "SI":
        outs = netlist.outputs(inst)
        return (inst, outs[0]) if len(outs) == 1 else None
    if inst in mux_flops and pin == mux_flops[inst][1]:
        flop = mux_flops[inst][0]
        outs = netlist.outputs(flop)
        return (flop, outs[0]) if len(outs) == 1 else None
    match = re.match(r"^scan_in\[(\d+)\]$", pin)
    if match and master["class"] == "BLOCK":
        return (inst, f"scan_out[{match.group(1)}]")
    if LOCKUP.match(netlist.master_name(inst)) and pin == "D":
        return (inst, "Q")
    return None


def is_chain_entry(netlist, inst, pin, mux_flops):
    if pin == "SI":
        return True
    if inst in mux_flops and pin == mux_flops[inst][1]:
        return True
    if re.match(r"^scan_in\[\d+\]$", pin) and netlist.master(inst)["class"] == "BLOCK":
        return True
    return LOCKUP.match(netlist.master_name(inst)) is not None and pin == "D"


def trace_chain(netlist, index, mux_flops, passed=None):
    """Elements of chain index from port scan_in[index]; (elements, end, fault).

    An element is (instance, pin entered); a flop behind a multiplexer
    stands as (flop, "D"). mux_flops maps each multiplexer to its flop and
    its chain pin.
    passed, a set, collects every net that the chain runs on."""
    start = netlist.layout["pins"].get(f"scan_in[{index}]")
    if start is None:
        return [], None, f"no port scan_in[{index}]"
    net = start["net"]
    elements = []
    seen = set()
    while True:
        sinks = netlist.reach(net, lambda i, p: is_chain_entry(netlist, i, p, mux_flops), passed)
        links = [s for s in sinks if s[0] != "PIN" or re.match(r"^scan_out\[\d+\]$", s[1])]
        if len(links) != 1:
            names = ", ".join(f"{i}/{p}" for i, p in links[:4]) or "nothing"
            return elements, None, f"after {len(elements)} elements net {net} reaches {len(links)} chain inputs: {names}"
        inst, pin = links[0]
        if inst == "PIN":
            return elements, pin, None
        if (inst, pin) in seen:
            return elements, None, f"loop at {inst}/{pin}"
        seen.add((inst, pin))
        elements.append((mux_flops[inst][0], "D") if inst in mux_flops else (inst, pin))
        exit_pin = scan_element_exit(netlist, inst, pin, mux_flops)
        net = netlist.net_of.get(exit_pin) if exit_pin else None
        if net is None:
            return elements, None, f"{inst}: the chain's way out drives no net"


# Each tile chain's length from the tile's chain report: "chain length ..."
def read_tile_chains(path):
    lengths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        match = re.match(r"^(\d+)\s+(\d+)\s", line)
        if not match:
            raise InputFault(f"{path}: unreadable line {line!r}")
        lengths[f"scan_in[{match.group(1)}]"] = int(match.group(2))
    if not lengths:
        raise InputFault(f"{path}: no chains")
    return lengths


# Longest chain, tile flops included, against the mean
BALANCE_LIMIT = 0.05


def check_scan(results, layout, macros, chains, settings_chains, tile_master, tile_chains=None):
    netlist = Netlist(layout, macros)
    lengths = []
    if settings_chains is not None:
        results.check("flow setting scan_chains", settings_chains == chains, str(settings_chains), f"= {chains}")
    ports_in = sorted(n for n in layout["pins"] if re.match(r"^scan_in\[\d+\]$", n))
    ports_out = sorted(n for n in layout["pins"] if re.match(r"^scan_out\[\d+\]$", n))
    results.check("scan ports", len(ports_in) == chains and len(ports_out) == chains,
                  f"{len(ports_in)} scan_in, {len(ports_out)} scan_out", f"{chains} each")

    components = layout["components"]
    muxed = scan_muxes(netlist)
    mux_flops = {m: (f, pin) for f, (m, pin) in muxed.items()}
    all_scan_flops = {i for i, c in components.items()
                      if "SI" in macros[c[0]]["pins"] and macros[c[0]]["class"] == "CORE"}
    # spare flops are judged apart, by "spare flops off the chains"
    spare_flops = {i for i in all_scan_flops if SPARE.match(i)}
    scan_flops = (all_scan_flops - spare_flops) | set(muxed)
    unscanned = sorted(i for i, c in components.items() if macros[c[0]]["class"] == "CORE"
                       and "CLK" in macros[c[0]]["pins"] and "SI" not in macros[c[0]]["pins"]
                       and not c[0].startswith("ICG") and not LOCKUP.match(c[0]) and i not in muxed)
    # no exception here: a spare flop is a scan flop too
    results.check("flops without scan", not unscanned, str(len(unscanned)), "0")
    for name in unscanned[:5]:
        Results.note(f"{name} ({components[name][0]})")
    # the flow names each multiplexer that it inserts <flop>_scan_mux
    named = {i for i in components if i.endswith("_scan_mux")}
    broken = sorted(named - {m for m, _ in muxed.values()})
    with_si = sorted(f for f in muxed if "SI" in macros[components[f][0]]["pins"])
    results.check("scan multiplexers", not broken and not with_si,
                  f"{len(muxed)} flops behind one, {len(named)} named, {len(broken)} named without the structure, "
                  f"{len(with_si)} in front of a scan flop", "every named one in front of a flop without a scan input")
    for name in sorted(muxed)[:8]:
        Results.note(f"{name} ({components[name][0]}) behind {muxed[name][0]}, chain at {muxed[name][1]}")
    for name in broken[:5]:
        Results.note(f"not a scan multiplexer: {name}")

    on_chain = {}
    tile_segments = {}
    chain_nets = set()
    for index in range(chains):
        elements, end, fault = trace_chain(netlist, index, mux_flops, chain_nets)
        flops = [i for i, p in elements if i in all_scan_flops or i in muxed]
        blocks = [(i, p) for i, p in elements if components[i][0] == tile_master]
        lockups = [i for i, p in elements if LOCKUP.match(components[i][0])]
        for inst in flops:
            on_chain[inst] = on_chain.get(inst, 0) + 1
        for inst, pin in blocks:
            tile_segments.setdefault(inst, []).append((index, pin))
        wanted = f"scan_out[{index}]"
        extra = f", {len(blocks)} tile segments, {len(lockups)} lockup latches" if blocks or lockups else ""
        results.check(f"chain {index}", fault is None and end == wanted,
                      f"scan_in[{index}] to {end or 'no end'} through {len(flops)} flops{extra}",
                      f"scan_in[{index}] to {wanted}")
        if fault:
            Results.note(fault)
        if tile_chains is not None:
            unknown = [pin for _, pin in blocks if pin not in tile_chains]
            if unknown:
                raise InputFault(f"chain {index} enters tile chains {unknown} that the tile report lacks")
            lengths.append(len(flops) + sum(tile_chains[pin] for _, pin in blocks))

    if tile_chains is not None:
        mean = sum(lengths) / len(lengths)
        longest = max(lengths)
        results.check("chain balance", longest <= (1 + BALANCE_LIMIT) * mean,
                      f"{min(lengths)} to {longest} flops, mean {mean:.1f}, longest {100 * (longest / mean - 1):+.1f}%",
                      f"longest within {100 * BALANCE_LIMIT:.0f}% of the mean")

    twice = [i for i, n in on_chain.items() if n > 1 and i in scan_flops]
    missed = sorted(scan_flops - set(on_chain))
    results.check("scan flops on a chain", not twice and not missed and scan_flops,
                  f"{len(scan_flops & set(on_chain))} of {len(scan_flops)} once, {len(twice)} more than once, "
                  f"{len(spare_flops)} spare flops apart", "every flop but the spares once")
    for name in missed[:5]:
        Results.note(f"not on a chain: {name}")

    # A spare flop is on a chain when a trace passes through it, or when its
    # scan input or output sits on a net that a chain runs on (a fork that
    # the trace itself stops at).
    spare_on = []
    for name in sorted(spare_flops):
        pins = {p: netlist.net_of.get((name, p)) for p in ["SI"] + netlist.outputs(name)}
        touched = [f"{p} on {n}" for p, n in pins.items() if n is not None and n in chain_nets]
        if name in on_chain or touched:
            spare_on.append(f"{name}: {', '.join(touched) or 'an element of a chain'}")
    results.check("spare flops off the chains", not spare_on,
                  f"{len(spare_flops)} spare flops, {len(spare_on)} on a chain", "none on a chain")
    for text in spare_on[:5]:
        Results.note(text)

    if tile_master in {c[0] for c in components.values()}:
        tiles = sorted(i for i, c in components.items() if c[0] == tile_master)
        tile_chains = [p for p in macros[tile_master]["pins"] if re.match(r"^scan_in\[\d+\]$", p)]
        bad = [t for t in tiles if sorted(p for _, p in tile_segments.get(t, [])) != sorted(tile_chains)
               or len({c for c, _ in tile_segments.get(t, [])}) != 1]
        results.check("tile segments on one chain each", not bad and tiles,
                      f"{len(tiles) - len(bad)} of {len(tiles)} tiles with all {len(tile_chains)} segments",
                      "every tile")
        for name in bad[:5]:
            Results.note(f"{name}: {tile_segments.get(name, [])}")

    enable = layout["pins"].get("scan_en")
    if enable is None:
        results.check("scan enable", False, "no port scan_en", "every SE pin")
        return
    reached = {(i, p) for i, p in netlist.reach(enable["net"], lambda i, p: p in ("SE", "scan_en")) if i != "PIN"}
    # spare flops hold SE on their tie net
    wanted = {(i, p) for i, c in components.items() for p in ("SE", "scan_en")
              if p in macros[c[0]]["pins"] and macros[c[0]]["pins"][p]["direction"] == "INPUT"
              and i not in spare_flops}
    results.check("scan enable", wanted and wanted <= reached,
                  f"{len(wanted & reached)} of {len(wanted)} enable pins reached from scan_en, "
                  f"{len(spare_flops)} spare flops apart", "all but the spares")


# -----------------------------------------------------------------------------
# Macros and keep-outs (top)
# -----------------------------------------------------------------------------
def macro_box(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """Side of an upright macro that carries its signal pins, as placed."""
    xs = [(r[0] + r[2]) / 2 for p in master["pins"].values() if p["use"] not in ("POWER", "GROUND")
          for _, r in p["rects"]]
    if not xs:
        return None
    side = "west" if sum(xs) / len(xs) < master["size"][0] / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_top_macros(results, layout, macros, settings, tile_master):
    components = layout["components"]
    tiles = {n: c for n, c in components.items() if c[0] == tile_master}
    rows = {}
    bad_names = []
    for name, component in tiles.items():
        match = re.search(r"u_tile_(\d+)$", name)
        if not match or component[2] is None:
            bad_names.append(name)
            continue
        rows.setdefault(round(component[3], 3), []).append((component[2], int(match.group(1)), component[4]))
    ys = sorted(rows)
    plan = len(tiles) == 16 and len(ys) == 2 and all(len(rows[y]) == 8 for y in ys) and not bad_names
    faults = []
    if plan:
        for y, row_plan, orient in ((ys[1], range(0, 8), "N"), (ys[0], range(8, 16), "FS")):
            ordered = sorted(rows[y])
            if [c for _, c, _ in ordered] != list(row_plan):
                faults.append(f"row at y {y:.3f} holds channels {[c for _, c, _ in ordered]}")
            faults += [f"u_tile_{c} is {o}, planned {orient}" for _, c, o in ordered if o != orient]
    results.check("tile placement", plan and not faults,
                  f"{len(tiles)} tiles in rows of {sorted(len(r) for r in rows.values())}",
                  "channels 0-7 north (N) and 8-15 south (FS), west to east")
    for text in faults[:5]:
        Results.note(text)

    srams = {n: c for n, c in components.items() if macros[c[0]]["class"] == "BLOCK" and c[0] != tile_master}
    logic = float(settings["logic_column"])
    wrong = []
    for name, component in sorted(srams.items()):
        orient = component[4]
        if orient not in ("N", "FN"):
            wrong.append(f"{name} is {orient}, not upright")
            continue
        side = pin_side(macros[component[0]], orient)
        box = macro_box(component, macros)
        # the pin side faces a logic column: no other macro within its width
        reach = (box[2], box[2] + logic - 0.01) if side == "east" else (box[0] - logic + 0.01, box[0])
        blocked = [other for other, c in srams.items() if other != name
                   and macro_box(c, macros)[0] < reach[1] and macro_box(c, macros)[2] > reach[0]
                   and macro_box(c, macros)[1] < box[3] and macro_box(c, macros)[3] > box[1]]
        if side is None or blocked:
            wrong.append(f"{name} {orient}: pins face {side}, toward {blocked[:1]}")
    results.check("SRAM orientation", srams and not wrong,
                  f"{len(srams) - len(wrong)} of {len(srams)} upright with pins facing a logic column",
                  f"N or FN, {logic:.3f} um free on the pin side")
    for text in wrong[:5]:
        Results.note(text)


def check_keep_outs(results, layout, macros, settings, tile_master):
    components = layout["components"]
    halo_x = float(settings["sram_halo"])
    tile_halo_y = float(settings["tile_halo_y"])
    blocks = [(n, macro_box(c, macros), tile_halo_y if c[0] == tile_master else halo_x)
              for n, c in components.items() if macros[c[0]]["class"] == "BLOCK" and c[2] is not None]
    row_height = float(settings["row_height"])
    row_boxes = [(r[0], r[1], r[0] + r[2] * r[4], r[1] + row_height) for r in layout["rows"]]
    cells = sorted((c[2], c[3], c[2] + macros[c[0]]["size"][0], c[3] + macros[c[0]]["size"][1], n)
                   for n, c in components.items() if macros[c[0]]["class"] == "CORE" and c[2] is not None)
    cell_x = [c[0] for c in cells]
    widest = max((c[2] - c[0] for c in cells), default=0.0)

    # A shape lies in a macro's keep-out when it comes nearer than the
    # keep-out on both axes.
    def intrudes(a, b, halo_y):
        gap_x = max(b[0] - a[2], a[0] - b[2])
        gap_y = max(b[1] - a[3], a[1] - b[3])
        return gap_x < halo_x - 1e-6 and gap_y < halo_y - 1e-6

    rows_inside = sum(1 for _, b, y in blocks for r in row_boxes if intrudes(b, r, y))
    inside = []
    for name, box, halo_y in blocks:
        first = bisect.bisect_left(cell_x, box[0] - halo_x - widest)
        last = bisect.bisect_right(cell_x, box[2] + halo_x)
        for cell in cells[first:last]:
            if intrudes(box, cell, halo_y):
                inside.append(f"{cell[4]} in the keep-out of {name}")
    wanted = (f"{halo_x:.3f} um beside a macro and above and below an SRAM, {tile_halo_y:.3f} um above and "
              f"below a tile (sram_halo, tile_halo_y)")
    results.check("keep-outs around macros (rows)", blocks and row_boxes and not rows_inside,
                  f"{rows_inside} row pieces inside, {len(blocks)} macros", f"none within {wanted}")
    results.check("keep-outs around macros (cells)", blocks and not inside,
                  f"{len(inside)} cells inside", f"none within {wanted}")
    for text in inside[:5]:
        Results.note(text)


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
def tile_plan(layout, settings):
    """Planned edges: inputs and scan south, other outputs north."""
    planned = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edge = "south" if pin["direction"] == "INPUT" or base.startswith("scan_") else "north"
        planned.append((name, edge, None))
    return planned


def top_plan(layout, macros, tile_master):
    tiles = {}
    for name, component in layout["components"].items():
        match = re.search(r"u_tile_(\d+)$", name)
        if component[0] == tile_master and match and component[2] is not None:
            box = macro_box(component, macros)
            tiles[int(match.group(1))] = (box[0], box[2])
    planned = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        channel = None
        match = re.match(r"^ch_data\[(\d+)\]$", name)
        if match:
            channel = int(match.group(1)) // 32
        match = re.match(r"^ch_valid\[(\d+)\]$", name)
        if match:
            channel = int(match.group(1))
        if channel is not None:
            planned.append((name, "north" if channel < 8 else "south", tiles.get(channel, (0.0, -1.0))))
        elif name == "clk":
            planned.append((name, "north", None))
        else:
            planned.append((name, "west", None))
    return planned


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVEL_TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--setup", required=True, help="the level's setup.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True, help="planned scan chains")
    parser.add_argument("--utilisation", type=float, required=True, help="planned utilisation at the floorplan")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--tile", default="csu_tile", help="master of the hardened tile")
    parser.add_argument("--tile-chains", help="the tile's chain report, for the top's chain balance")
    args = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(args.setup)
        layers, macros = read_lefs(args.lef)
        layout = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def)
        masters = {c[0] for c in layout["components"].values()}
        unknown = sorted(m for m in masters if m not in macros or macros[m]["size"] is None)
        if unknown:
            raise InputFault(f"no LEF size for {unknown[:5]}")
        print(f"target check: {args.level}, {len(layout['components'])} components, {len(layout['pins'])} pins")

        check_utilisation(results, args.level, floorplan, macros, args.utilisation, args.tolerance,
                          settings, args.tile)
        targets = LEVEL_TARGETS[args.level]
        check_layers(results, layout, layers, settings, targets)
        if args.level == "tile":
            blocks = sorted(n for n, c in layout["components"].items() if macros[c[0]]["class"] == "BLOCK")
            results.check("macros in the tile", not blocks, str(len(blocks)), "none, so no keep-outs")
            check_pin_edges(results, layout, tile_plan(layout, settings))
            check_scan(results, layout, macros, args.chains, int(settings["scan_chains"]), args.tile)
        else:
            check_top_macros(results, layout, macros, settings, args.tile)
            check_keep_outs(results, layout, macros, settings, args.tile)
            check_pin_edges(results, layout, top_plan(layout, macros, args.tile))
            if not args.tile_chains:
                raise InputFault("the top's chain balance needs the tile's chain report (--tile-chains)")
            check_scan(results, layout, macros, args.chains, None, args.tile, read_tile_chains(args.tile_chains))
    except InputFault as fault:
        print(f"FAIL target check can't run: {fault}")
        return 2
    except (KeyError, ValueError, IndexError) as fault:
        print(f"FAIL target check can't read its input: {type(fault).__name__} {fault}")
        return 2
    print(f"target check: {results.count} checks, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# repair_nets.py : repair buffers of a routed level by root and family
# =============================================================================
"""Groups the repair buffers of a routed DEF by the net and register they serve.

From each slew and capacitance, fan-out, wire-length and setup repair buffer
the walk goes upstream through buffers and inverters to the first cell that
is neither, or to a port: that cell's output net is the root net. Roots are
grouped by family, the root's name with its indices stripped. For each
family the table gives its root nets, buffers by kind, their area, and the
routed length of the buffered trees (every net from the root through the
buffers and inverters below it) by layer. The level's routed length by
layer is compared with sign-off's figures. Exits 1 when a buffer is in no
tree or in two, a component has no class or a length differs from
sign-off's by over 0.1%, and 2 on input that can't be read.
"""
import argparse
import json
import re
import sys

import cell_classes

KINDS = ("repair_slew", "repair_fanout", "repair_length", "repair_setup")
KIND_HEADS = ("slew/cap", "fan-out", "length", "setup")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
ESTIMATE_LAYERS = ("M4", "M5")
INDEX = re.compile(r"\[\d+\]")
SERIAL = re.compile(r"_\d+$")


def strip_indices(name):
    """An instance or port name with its indices and serial number stripped."""
    return SERIAL.sub("_*", INDEX.sub("[*]", name.split("$")[0]))


def family_of(root, pin, key, master):
    """Family of a root: register family, port, SRAM or tile pin, or logic function."""
    if root == "PIN":
        return "port " + strip_indices(pin)
    if key in ("sram", "tile"):
        return strip_indices(root) + "/" + strip_indices(pin)
    if key in ("register", "clock_gate"):
        return strip_indices(root)
    if key == "repair_remap":
        return "setup repair logic (remap)"
    return "logic " + re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="csu_tile")
    parser.add_argument("--top", type=int, default=20, help="families listed, by buffer area")
    parser.add_argument("--tsv", help="every family")
    parser.add_argument("--rst")
    parser.add_argument("--title", default="Repair buffers by root family")
    parser.add_argument("--report", help="sign-off's report.json, whose wire lengths by layer the DEF's must match")
    args = parser.parse_args()

    try:
        macros = cell_classes.read_lefs(args.lef)
        layout = cell_classes.read_def(args.def_file, want_nets=True, want_routes=True)
        masters, driver, inputs = cell_classes.connectivity(layout, macros)
        clock_drivers, _ = cell_classes.trace_clock(layout, macros)
    except (cell_classes.InputFault, ValueError, IndexError) as fault:
        print(f"repair_nets: {fault}")
        return 2
    if not layout["routes"] or not any(layout["routes"].values()):
        print("repair_nets: the DEF has no routed wires")
        return 2

    classes = {}
    for name, master in masters.items():
        key = cell_classes.classify(name, master, clock_drivers, args.tile)
        if key is None:
            print(f"FAIL no class for {name} ({master})")
            return 1
        classes[name] = key

    def passes(name):
        """Buffers and inverters outside the clock network."""
        master = masters[name]
        return classes[name] != "clock" and bool(cell_classes.BUFFER.match(master) or cell_classes.INVERTER.match(master))

    loads = {}
    output = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if driver.get(net) == (instance, pin):
                output[instance] = net
            else:
                loads.setdefault(net, []).append(instance)

    # -------------------------------------------------------------------------
    # Root of each repair buffer
    # -------------------------------------------------------------------------
    buffers = [name for name, key in classes.items() if key in KINDS]
    roots = {}
    for name in buffers:
        current = name
        seen = set()
        while True:
            nets = list(inputs.get(current, {}).values())
            if len(nets) != 1:
                print(f"FAIL {current} ({masters[current]}) has {len(nets)} input nets")
                return 1
            net = nets[0]
            source = driver.get(net)
            if source is None:
                print(f"FAIL net {net} above {name} has no driver")
                return 1
            if source[0] == "PIN" or not passes(source[0]) or source[0] in seen:
                break
            seen.add(current)
            current = source[0]
        roots.setdefault(net, []).append(name)

    # -------------------------------------------------------------------------
    # Trees below each root net
    # -------------------------------------------------------------------------
    families = {}
    placed = {}
    for root_net in roots:
        tree = [root_net]
        members = []
        index = 0
        while index < len(tree):
            for load in loads.get(tree[index], []):
                if passes(load) and load in output and output[load] not in tree:
                    members.append(load)
                    tree.append(output[load])
            index += 1
        root, pin = driver[root_net]
        key = classes.get(root)
        family = family_of(root, pin, key, masters.get(root, ""))
        entry = families.setdefault(family, {"nets": 0, "kinds": dict.fromkeys(KINDS, 0), "hold": 0,
                                             "other": 0, "area": 0.0, "layers": dict.fromkeys(LAYERS, 0.0)})
        entry["nets"] += 1
        for member in members:
            kind = classes[member]
            if kind in KINDS:
                placed[member] = placed.get(member, 0) + 1
                entry["kinds"][kind] += 1
                width, height = macros[masters[member]]["size"]
                entry["area"] += width * height
            elif kind == "repair_hold":
                entry["hold"] += 1
            else:
                entry["other"] += 1
        for net in tree:
            for layer, length in layout["routes"].get(net, {}).items():
                if layer not in entry["layers"]:
                    print(f"FAIL net {net} has wire on {layer}")
                    return 1
                entry["layers"][layer] += length

    missing = [b for b in buffers if b not in placed]
    twice = [b for b, count in placed.items() if count > 1]
    if missing or twice:
        print(f"FAIL {len(missing)} repair buffers in no tree ({missing[:3]}), {len(twice)} in two ({twice[:3]})")
        return 1

    # -------------------------------------------------------------------------
    # Tables
    # -------------------------------------------------------------------------
    order = sorted(families, key=lambda f: (-families[f]["area"], f))
    header = ["Root family", "Root nets", *KIND_HEADS, "Hold", "Area (um2)", "Routed (um)",
              *LAYERS, "On M4/M5"]

    def row_of(name, entry):
        routed = sum(entry["layers"].values())
        estimate = sum(entry["layers"][layer] for layer in ESTIMATE_LAYERS)
        share = f"{100.0 * estimate / routed:.0f}%" if routed else "-"
        return [name, f"{entry['nets']:,}", *(f"{entry['kinds'][k]:,}" for k in KINDS), f"{entry['hold']:,}",
                f"{entry['area']:.1f}", f"{routed:,.0f}", *(f"{entry['layers'][l]:,.0f}" for l in LAYERS), share]

    def total_of(names):
        total = {"nets": 0, "kinds": dict.fromkeys(KINDS, 0), "hold": 0, "other": 0, "area": 0.0,
                 "layers": dict.fromkeys(LAYERS, 0.0)}
        for name in names:
            entry = families[name]
            total["nets"] += entry["nets"]
            total["hold"] += entry["hold"]
            total["other"] += entry["other"]
            total["area"] += entry["area"]
            for k in KINDS:
                total["kinds"][k] += entry["kinds"][k]
            for layer in LAYERS:
                total["layers"][layer] += entry["layers"][layer]
        return total

    listed = [row_of(name, families[name]) for name in order[:args.top]]
    rest = order[args.top:]
    if rest:
        listed.append(row_of(f"Other {len(rest)} families", total_of(rest)))
    listed.append(row_of(f"All {len(order)} families", total_of(order)))
    widths = [max(len(row[i]) for row in [header] + listed) for i in range(len(header))]
    for row in [header] + listed:
        print("  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("\t".join(["family", "root_nets", *KINDS, "repair_hold", "area_um2", "routed_um",
                                 *(f"{l}_um" for l in LAYERS), "on_M4_M5"]) + "\n")
            for name in order:
                row = row_of(name, families[name])
                out.write("\t".join([row[0]] + [cell.replace(",", "") for cell in row[1:]]) + "\n")
    if args.rst:
        rst = [f".. list-table:: {args.title}", "   :header-rows: 1", ""]
        for row in [header] + listed:
            rst.append(f"   * - ``{row[0]}``" if row is not header and not row[0].startswith(("Other", "All")) else f"   * - {row[0]}")
            rst += [f"     - {cell}" for cell in row[1:]]
        with open(args.rst, "w") as out:
            out.write("\n".join(rst) + "\n")

    # -------------------------------------------------------------------------
    # Routed lengths against sign-off's
    # -------------------------------------------------------------------------
    by_layer = dict.fromkeys(LAYERS, 0.0)
    for lengths in layout["routes"].values():
        for layer, length in lengths.items():
            by_layer[layer] = by_layer.get(layer, 0.0) + length
    faults = 0
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
        except (OSError, KeyError, ValueError) as fault:
            print(f"repair_nets: {fault}")
            return 2
        for layer, length in by_layer.items():
            theirs = figures.get(f"wire_length_{layer}_um")
            if theirs is None:
                print(f"FAIL wire_length_{layer}_um is not in {args.report}")
                faults += 1
                continue
            same = abs(length - theirs) <= 0.001 * max(theirs, 1.0)
            faults += not same
            print(f"{'ok' if same else 'FAIL':4s} {layer} routed {length:12.1f} um here, {theirs:12.1f} um in sign-off's report")

    all_routed = sum(by_layer.values())
    total = total_of(order)
    tree_routed = sum(total["layers"].values())
    print(f"repair buffers {len(buffers)} in {total['nets']} root nets of {len(order)} families; "
          f"hold buffers inside these trees {total['hold']}, other buffers and inverters {total['other']}")
    print(f"routed length of the trees {tree_routed:.0f} um of the level's {all_routed:.0f} um "
          f"({100 * tree_routed / all_routed:.1f}%); on {'/'.join(ESTIMATE_LAYERS)} "
          f"{100 * sum(total['layers'][l] for l in ESTIMATE_LAYERS) / tree_routed:.1f}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# spare_check.py : spare cell groups of a layout
# =============================================================================
"""Holds the spare cells of a level's DEF to the spare plan.

The kinds of a group and the cell of each kind are read from the flow's own
table (flow/lib/spares.tcl, through tclsh), so the check and the flow can't
drift apart. A spare is named spare_<group>_<kind> and its group's tie net
spare_<group>_tie_lo. Every input pin of a spare that is not a supply pin
counts as an input, the flop's clock pin included. Prints one PASS or FAIL
line per item, then the spare count by kind and the spare area against the
level's cell area (fill, taps and macros left out). Exits 1 when an item
fails and 2 when an input is missing or can't be read.

After a metal-only change, --used GROUP:KIND[=NAME],KIND... names a group
whose cells of the given kinds are now in use, a cell that the change
renamed under its new NAME (e.g. --used 11:flop=trig_history$_DFF_P_,nand2,
inv_a). Each used cell must be at its slot of the group (the group's run of
cells in the plan's order from its tie cell) with its planned cell, FIXED,
and, with --reference (the DEF before the change), at the old spare's place,
cell and orientation; a renamed cell's old name must be gone; no input of a
used cell may be on a tie net, each input must be on a net that something
drives and each output on a net that something reads. Every other spare,
the rest of the used group included, is held to the checks above, and the
used group keeps its tie cell.
"""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import NOT_LOGIC, InputFault, read_lefs  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")
TIE_NET = "spare_{group}_tie_lo"
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s")
SUPPLY = ("POWER", "GROUND")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_plan(path):
    """Name pattern and the (kind, cell) pairs of a group, from spares.tcl."""
    if not os.path.isfile(path):
        raise InputFault(f"no spare plan {path}")
    script = (
        f"source {{{os.path.abspath(path)}}}\n"
        "puts \"pattern\\t$spare_pattern\"\n"
        "foreach {kind cell} $spare_group_cells { puts \"$kind\\t$cell\" }\n"
    )
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise InputFault(f"tclsh could not read {path}: {run.stderr.strip()[:200]}")
    pattern = None
    kinds = []
    for line in run.stdout.splitlines():
        key, _, value = line.partition("\t")
        if key == "pattern":
            pattern = value
        else:
            kinds.append((key, value))
    names = [k for k, _ in kinds]
    if pattern is None or not kinds or len(set(names)) != len(names) or "tie" not in names:
        raise InputFault(f"{path}: no spare pattern, or no unique kinds with a tie kind ({names})")
    return re.compile(pattern), kinds


def section(text, name, path):
    """Statements of one DEF section, checked against its count."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputFault(f"no {name} section in {path}")
    statements = [s.strip() for s in re.split(r"^\s*-\s", match.group(2), flags=re.M)]
    if statements and statements[0] == "":
        statements = statements[1:]
    if len(statements) != int(match.group(1)):
        raise InputFault(f"{path}: {name} says {match.group(1)} statements, {len(statements)} read")
    for statement in statements:
        if not statement.endswith(";"):
            raise InputFault(f"{path}: unparsed {name} statement {statement[:80]!r}")
    return statements


def read_def(path):
    """Units, components {name: (master, status, x, y, orient)} and nets {name: [(inst, pin)]}."""
    if not os.path.isfile(path):
        raise InputFault(f"no DEF {path}")
    text = open(path).read()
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
        if where:
            status, x, y, orient = where.groups()
            components[words[0]] = (words[1], status, int(x) / unit, int(y) / unit, orient)
        elif re.search(r"\+\s+(PLACED|FIXED|COVER)\b", statement):
            raise InputFault(f"{path}: unparsed placement {statement[:80]!r}")
        else:
            components[words[0]] = (words[1], "UNPLACED", None, None, None)

    nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s|\s*;$", statement, maxsplit=1)[0]
        name, _, rest = head.partition(" ")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        if not name or re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
            raise InputFault(f"{path}: unparsed net {statement[:80]!r}")
        nets[name] = pins
    for name, pins in nets.items():
        unknown = [i for i, _ in pins if i != "PIN" and i not in components]
        if unknown:
            raise InputFault(f"{path}: net {name} names unknown instance {unknown[0]}")
    return unit, components, nets


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
class Results:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def check(self, name, passed, figure, limit, notes=()):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (limit {limit})")
        for text in list(notes)[:8]:
            print(f"     {text}")
        if len(notes) > 8:
            print(f"     and {len(notes) - 8} more")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def pins_of(macros, master, direction):
    return [p for p, d in macros[master]["pins"].items() if d["direction"] == direction and d["use"] not in SUPPLY]


def check_spares(results, components, nets, macros, plan_pattern, kinds, groups_wanted, used=None):
    cells = dict(kinds)
    spares = {}
    strays = []
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2))
        elif plan_pattern.search(name):
            strays.append(f"{name}: under the flow's spare pattern but no spare_<group>_<kind> name")
    # a used cell that the change renamed still counts as its group's cell
    used_names = {}
    for group, members in sorted((used or {}).items()):
        for kind, name in members.items():
            used_names[name] = (group, kind)
            if name in components:
                spares[name] = (group, kind)
    groups = {}
    for name, (group, kind) in spares.items():
        groups.setdefault(group, {}).setdefault(kind, []).append(name)

    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    # Groups and their cells
    results.check("spare groups", len(groups) == groups_wanted, f"{len(groups)} groups, {len(spares)} spare cells",
                  f"= {groups_wanted}")
    faults = list(strays)
    complete = 0
    for group in sorted(groups):
        found = groups[group]
        wrong = [f"spare_{group}: no {kind}" for kind, _ in kinds if kind not in found]
        wrong += [f"spare_{group}: {len(found[kind])} cells of kind {kind}" for kind, _ in kinds
                  if len(found.get(kind, [])) > 1]
        wrong += [f"spare_{group}_{kind}: kind not in the plan" for kind in sorted(found) if kind not in cells]
        wrong += [f"{name} is {components[name][0]}, planned {cells[kind]}" for kind, names in sorted(found.items())
                  if kind in cells for name in names if components[name][0] != cells[kind]]
        faults += wrong
        complete += not wrong
    results.check("spare groups complete", groups and not faults,
                  f"{complete} of {len(groups)} groups with each of {len(kinds)} kinds once as its planned cell",
                  "every group", faults)

    # Placement
    loose = [f"{name} is {components[name][1]}" for name in sorted(spares) if components[name][1] != "FIXED"]
    results.check("spares placed and fixed", spares and not loose,
                  f"{len(spares) - len(loose)} of {len(spares)} FIXED", "every spare", loose)

    # Inputs on the group's tie net
    wrong = []
    count = 0
    for name, (group, kind) in sorted(spares.items()):
        if name in used_names:
            continue
        tie_net = TIE_NET.format(group=group)
        for pin in pins_of(macros, components[name][0], "INPUT"):
            count += 1
            net = net_of.get((name, pin))
            if net != tie_net:
                wrong.append(f"{name}/{pin} on {net or 'no net'}, not {tie_net}")
    left_out = ", used cells left out (checked below)" if used_names else ""
    results.check("spare inputs on the tie net", count and not wrong,
                  f"{count - len(wrong)} of {count} input pins (clock pins included){left_out}",
                  "every input pin", wrong)

    # Tie nets: the group's tie cell drives, the group's spares load
    wrong = []
    for group in sorted(groups):
        tie_net = TIE_NET.format(group=group)
        tie = f"spare_{group}_tie"
        if tie_net not in nets:
            wrong.append(f"{tie_net}: no such net")
            continue
        drivers = []
        for inst, pin in nets[tie_net]:
            if inst == "PIN":
                wrong.append(f"{tie_net}: port {pin} on it")
            elif pin in pins_of(macros, components[inst][0], "OUTPUT"):
                drivers.append((inst, pin))
            elif spares.get(inst, (None,))[0] != group:
                wrong.append(f"{tie_net}: loaded by {inst}/{pin}, not of group {group}")
        if tie not in components or [i for i, _ in drivers] != [tie]:
            names = ", ".join(f"{i}/{p}" for i, p in drivers) or "nothing"
            wrong.append(f"{tie_net}: driven by {names}, planned {tie} alone")
    results.check("tie nets", groups and not wrong,
                  f"{len(groups) - len({w.split(':')[0] for w in wrong})} of {len(groups)} driven by their "
                  "group's tie cell alone and loaded by the group's spares alone", "every group", wrong)

    # Outputs open
    wrong = []
    count = 0
    for name, (group, kind) in sorted(spares.items()):
        if kind == "tie" or name in used_names:
            continue
        for pin in pins_of(macros, components[name][0], "OUTPUT"):
            count += 1
            net = net_of.get((name, pin))
            others = [m for m in nets.get(net, []) if m != (name, pin)]
            if net is not None and others:
                wrong.append(f"{name}/{pin} on net {net} with {len(others)} other pins")
    results.check("spare outputs open", count and not wrong,
                  f"{count - len(wrong)} of {count} output pins on no net or alone{left_out}",
                  "every output pin", wrong)

    # No ordinary instance on a tie net
    tie_nets = [n for n in nets if re.match(r"^spare_\d+_tie_lo$", n)]
    readers = [f"{inst}/{pin} on {net}" for net in sorted(tie_nets) for inst, pin in nets[net]
               if inst == "PIN" or inst not in spares]
    results.check("tie nets read by spares only", not readers,
                  f"{len(readers)} other pins on {len(tie_nets)} tie nets", "none", readers)
    return spares


# -----------------------------------------------------------------------------
# Used groups
# -----------------------------------------------------------------------------
def parse_used(values, kinds):
    """{group: {kind: instance name}} from --used GROUP:KIND[=NAME],KIND..."""
    planned = [k for k, _ in kinds]
    used = {}
    for value in values or []:
        match = re.match(r"^(\d+):(.+)$", value)
        if not match:
            raise InputFault(f"--used {value!r}: not GROUP:KIND[=NAME],KIND...")
        group = f"{int(match.group(1)):03d}"
        if group in used:
            raise InputFault(f"--used names group {group} twice")
        members = {}
        for item in match.group(2).split(","):
            kind, _, name = item.partition("=")
            if kind not in planned or kind == "tie" or kind in members or (_ and not name):
                raise InputFault(f"--used {value!r}: {item!r} is no kind of the plan other than tie, "
                                 "or is named twice")
            members[kind] = name or f"spare_{group}_{kind}"
        used[group] = members
    return used


def read_ports(path):
    """{port: direction} from the PINS section of a DEF."""
    ports = {}
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                return ports
            statement += line
            if line.rstrip().endswith(";"):
                name = re.match(r"^\s*-\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                if not name:
                    raise InputFault(f"{path}: unparsed pin {statement[:80]!r}")
                ports[name.group(1)] = direction.group(1) if direction else "INOUT"
                statement = ""
    raise InputFault(f"no PINS section in {path}")


def check_used(results, components, nets, macros, kinds, used, ports, reference):
    """The used cells of each used group, as the plan and the change want them."""
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    order = [k for k, _ in kinds]
    cells = dict(kinds)
    width = lambda kind: macros[cells[kind]]["size"][0]

    def drives(inst, pin):
        if inst == "PIN":
            return ports.get(pin) in ("INPUT", "INOUT")
        return macros[components[inst][0]]["pins"].get(pin, {}).get("direction") in ("OUTPUT", "INOUT")

    def reads(inst, pin):
        if inst == "PIN":
            return ports.get(pin) in ("OUTPUT", "INOUT")
        return macros[components[inst][0]]["pins"].get(pin, {}).get("direction") in ("INPUT", "INOUT")

    for group, members in sorted(used.items()):
        label = f"used group {group}"
        names = ", ".join(f"{name} ({kind})" for kind, name in members.items())
        tie = f"spare_{group}_tie"
        tie_net = TIE_NET.format(group=group)

        # Cells in place
        wrong = []
        if tie not in components:
            wrong.append(f"{tie}: the group's tie cell is missing")
        for kind, name in members.items():
            old = f"spare_{group}_{kind}"
            if name != old and old in components:
                wrong.append(f"{old} is still there beside {name}")
            if name not in components:
                wrong.append(f"{name}: no such instance")
                continue
            master, status, x, y, orient = components[name]
            if master != cells[kind]:
                wrong.append(f"{name} is {master}, planned {cells[kind]}")
            if status != "FIXED":
                wrong.append(f"{name} is {status}, not FIXED")
            if tie in components and components[tie][2] is not None and x is not None:
                want_x = components[tie][2] + sum(width(k) for k in order[:order.index(kind)])
                want_y, want_orient = components[tie][3], components[tie][4]
                if abs(x - want_x) > 1e-3 or abs(y - want_y) > 1e-3 or orient != want_orient:
                    wrong.append(f"{name} at ({x:.3f}, {y:.3f}) {orient}, its slot of the group is "
                                 f"({want_x:.3f}, {want_y:.3f}) {want_orient}")
            if reference is not None:
                before = reference.get(old)
                if before is None:
                    wrong.append(f"{old}: not in the reference DEF")
                elif before != components[name]:
                    wrong.append(f"{name} is {master} {status} ({x}, {y}) {orient}, {old} was {before[0]} "
                                 f"{before[1]} ({before[2]}, {before[3]}) {before[4]}")
        unused = sum(1 for inst, pin in nets.get(tie_net, []) if inst != tie and inst not in members.values())
        where = "at their old places" if reference is not None else "in their slots of the group"
        results.check(f"{label} cells", not wrong,
                      f"{len(members)} used: {names}; {where}, planned cells, FIXED; tie cell {tie} "
                      f"{'present' if tie in components else 'missing'}, {unused} inputs of the unused cells "
                      f"on {tie_net}",
                      "every used cell", wrong)

        # Inputs connected
        wrong = []
        count = 0
        for kind, name in members.items():
            if name not in components:
                continue
            for pin in pins_of(macros, components[name][0], "INPUT"):
                count += 1
                net = net_of.get((name, pin))
                drivers = [f"{i}/{p}" for i, p in nets.get(net, []) if (i, p) != (name, pin) and drives(i, p)]
                if net is None:
                    wrong.append(f"{name}/{pin} on no net")
                elif re.match(r"^spare_\d+_tie_lo$", net):
                    wrong.append(f"{name}/{pin} on {net}, a tie net")
                elif not drivers:
                    wrong.append(f"{name}/{pin} on {net}, which nothing drives")
        results.check(f"{label} inputs connected", count and not wrong,
                      f"{count - len(wrong)} of {count} input pins (clock pins included) off the tie nets, "
                      "each on a driven net", "every input pin", wrong)

        # Outputs loaded
        wrong = []
        count = 0
        for kind, name in members.items():
            if name not in components:
                continue
            for pin in pins_of(macros, components[name][0], "OUTPUT"):
                count += 1
                net = net_of.get((name, pin))
                loads = [f"{i}/{p}" for i, p in nets.get(net, []) if (i, p) != (name, pin) and reads(i, p)]
                if net is None:
                    wrong.append(f"{name}/{pin} on no net")
                elif not loads:
                    wrong.append(f"{name}/{pin} on {net}, which nothing reads")
        results.check(f"{label} outputs loaded", count and not wrong,
                      f"{count - len(wrong)} of {count} output pins driving loads", "every output pin", wrong)


def report_figures(components, macros, spares, kinds):
    by_kind = {kind: 0 for kind, _ in kinds}
    for _, kind in spares.values():
        by_kind[kind] = by_kind.get(kind, 0) + 1
    area = lambda name: macros[components[name][0]]["size"][0] * macros[components[name][0]]["size"][1]
    spare_area = sum(area(name) for name in spares)
    cells = [n for n, c in components.items() if macros[c[0]]["class"] == "CORE" and not NOT_LOGIC.match(c[0])]
    cell_area = sum(area(name) for name in cells)
    share = spare_area / cell_area if cell_area else 0.0
    print("spare check: cells by kind: " + ", ".join(f"{k} {n}" for k, n in by_kind.items()))
    print(f"spare check: spare area {spare_area:.2f} um2, {100 * share:.2f}% of {cell_area:.1f} um2 "
          f"in {len(cells)} cells (fill, taps and macros left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True, help="planned spare groups")
    parser.add_argument("--plan", default="flow/lib/spares.tcl", help="the flow's spare table")
    parser.add_argument("--used", action="append", metavar="GROUP:KIND[=NAME],KIND...",
                        help="a group whose cells of these kinds a change uses (NAME: the cell's new name)")
    parser.add_argument("--reference", help="the DEF before the change, for the used cells' old places")
    args = parser.parse_args()

    results = Results()
    try:
        pattern, kinds = read_plan(args.plan)
        used = parse_used(args.used, kinds)
        if args.reference and not used:
            raise InputFault("--reference is for --used")
        _, macros = read_lefs(args.lef)
        _, components, nets = read_def(args.def_file)
        unknown = sorted({c[0] for c in components.values() if c[0] not in macros or macros[c[0]]["size"] is None})
        if unknown:
            raise InputFault(f"no LEF macro for {unknown[:5]}")
        print(f"spare check: {os.path.basename(args.def_file)}, {len(components)} components, {len(nets)} nets")
        spares = check_spares(results, components, nets, macros, pattern, kinds, args.groups, used)
        if used:
            reference = read_def(args.reference)[1] if args.reference else None
            check_used(results, components, nets, macros, kinds, used, read_ports(args.def_file), reference)
        report_figures(components, macros, spares, kinds)
    except InputFault as fault:
        print(f"FAIL spare check can't run: {fault}")
        return 2
    except (KeyError, ValueError, IndexError) as fault:
        print(f"FAIL spare check can't read its input: {type(fault).__name__} {fault}")
        return 2
    print(f"spare check: {results.count} items, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

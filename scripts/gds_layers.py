#!/usr/bin/env python3
# =============================================================================
# gds_layers.py : GDS layers that differ between two streams of one top
# =============================================================================
"""Lists the GDS layers whose shapes differ between two GDS files of one top.

Run with a Python that has klayout (the flow's $PYTHON_EXE). `compare A B`
reads both streams once and compares them hierarchically with KLayout's
layout comparison (cells matched by name, layers by layer and datatype,
each cell once in its own frame, no placed cell flattened):

- the top cells of A and B must be the same, with the same database unit;
- every cell below the top (standard cells, tiles, macros, vias) must be in
  both streams with the same shapes, texts, properties and instances; a
  cell in one stream only fails, except a via cell (named VIA_*, no child
  cells, metal and via layers only, placed by the top alone), which is
  wiring;
- the top's placed instances (those of cells that are not vias) must be the
  same in cell, orientation and place; an instance whose name property
  alone changed is reported as renamed;
- the top's wiring, its own shapes and texts plus the shapes of the via
  instances placed in it, is compared layer by layer: shapes only in A,
  shapes only in B (geometry; a shape whose net name alone changed is
  reported apart) and the area of the XOR of the layer's wiring, taken
  around the shapes that differ.

Every layer that holds a shape in either stream is listed, changed or not,
with its name from the kit's layer properties file (--lyp), or from the
LEF/DEF layer map of the kit's technology file (--lyt) where the .lyp has
none, both read where the platform keeps them. A layer whose name is not a
metal (M<n>) or via (V<n>) layer is a base layer: a metal-only change must
change none. The list is printed and written to --out. Exits 1 when a base
layer differs or the top cells, the cell tree or the placed instances of
the top differ, 2 when an input can't be read.

`fault IN OUT --layer L/D --box X0,Y0,X1,Y1 [--cell NAME]` writes a copy of
IN with one box (um) added on one layer of one cell (the top by default),
for the checks that the comparison must fail or list.
"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError:  # reported at run time, with exit 2
    db = None

METAL_VIA = re.compile(r"^(M|V)\d+$")
VIA_CELL = re.compile(r"^VIA_")


class InputFault(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_layer_names(path, tech=None):
    """{(layer, datatype): name} from a KLayout layer properties file, and
    from the LEF/DEF layer map of the technology file where that has none."""
    if not os.path.isfile(path):
        raise InputFault(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as fault:
        raise InputFault(f"{path}: {fault}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^\s*(\d+)/(\d+)(@\d+)?\s*$", source)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        # "19   / 0     M1 drawing": the layer and datatype, then the name
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
        if text and key not in names:
            names[key] = text
    if not any(METAL_VIA.match(n.split()[0]) for n in names.values()):
        raise InputFault(f"{path}: no metal or via layer names read")
    if tech:
        if not os.path.isfile(tech):
            raise InputFault(f"no technology file {tech}")
        maps = re.findall(r"layer_map\((.*?)\)</layer-map>", open(tech).read())
        entries = [e for m in maps for e in re.findall(r"'([^']*)'", m)]
        if not entries:
            raise InputFault(f"{tech}: no layer map read")
        for entry in entries:
            match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if not match:
                raise InputFault(f"{tech}: unparsed layer map entry {entry!r}")
            key = (int(match.group(2)), int(match.group(3)))
            # "M1.PIN", "DIEAREA": the map's own name, its purpose after the dot
            words = match.group(1).split(".")
            names.setdefault(key, " ".join([words[0]] + [w.lower() for w in words[1:]]))
    return names


def read_gds(path):
    if db is None:
        raise InputFault("this Python has no klayout module (run it with the flow's $PYTHON_EXE)")
    if not os.path.isfile(path):
        raise InputFault(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        raise InputFault(f"{path}: {str(fault).splitlines()[0][:200]}")
    if not layout.top_cells():
        raise InputFault(f"{path}: no top cell")
    return layout


def layer_class(key, names):
    name = names.get(key, "")
    if not name:
        return "base", "(not in the layer properties)"
    return ("metal/via" if METAL_VIA.match(name.split()[0]) else "base"), name


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
def layers_of(layout):
    """{(layer, datatype): index} of the layers that hold a shape."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                found[(info.layer, info.datatype)] = index
                break
    return found


def is_via_cell(cell, layers, names):
    """A via of the wiring: named VIA_*, no child cells, metal and via layers only."""
    if not VIA_CELL.match(cell.name) or cell.child_cells():
        return False
    used = [key for key, index in layers.items() if not cell.shapes(index).is_empty()]
    return bool(used) and all(layer_class(key, names)[0] == "metal/via" for key in used)


def props_text(layout, prop_id):
    if not prop_id:
        return ""
    return ", ".join(f"{k}={v}" for k, v in sorted((str(k), str(v)) for k, v in layout.properties_array(prop_id)))


class Differences:
    """What KLayout's layout comparison reports, by cell and layer.

    Cells are matched by name and layers by layer and datatype; only the
    differences come back, each shape, text or instance that is in one
    layout only, with its properties.
    """

    def __init__(self, layout_a, layout_b):
        self.cells_only = {"A": [], "B": []}
        self.layers_only = {"A": [], "B": []}
        self.dbu = None
        self.shapes = {}  # (cell, (layer, datatype), side) -> [(geometry, properties)]
        self.texts = {}
        self.insts = {}   # (cell, side) -> [(child, array text, properties)]
        diff = db.LayoutDiff()

        def key():
            info = diff.layer_info_a() if diff.layer_index_a() >= 0 else diff.layer_info_b()
            return (info.layer, info.datatype)

        def cell():
            return (diff.cell_a() or diff.cell_b()).name

        def shape(side, kind):
            layout = layout_a if side == "A" else layout_b

            # the items that the comparison passes are its own: copy them
            def record(item, prop_id):
                polygon = item.dup() if kind == "polygon" else db.Polygon(item) if kind == "box" else item.polygon()
                self.shapes.setdefault((cell(), key(), side), []).append((polygon, props_text(layout, prop_id)))
            return record

        def text(side):
            layout = layout_a if side == "A" else layout_b
            return lambda item, prop_id: self.texts.setdefault((cell(), key(), side), []).append(
                (str(item), props_text(layout, prop_id)))

        def inst(side):
            layout = layout_a if side == "A" else layout_b

            def record(array, prop_id):
                text = str(array)  # "#<index> <transformation> [<array>]"
                child = layout.cell(array.cell_index).name
                self.insts.setdefault((cell(), side), []).append(
                    (child, text[text.find(" ") + 1:], props_text(layout, prop_id), array.dup()))
            return record

        for side in ("A", "B"):
            low = side.lower()
            setattr(diff, f"on_polygon_in_{low}_only", shape(side, "polygon"))
            setattr(diff, f"on_box_in_{low}_only", shape(side, "box"))
            setattr(diff, f"on_path_in_{low}_only", shape(side, "path"))
            setattr(diff, f"on_text_in_{low}_only", text(side))
            setattr(diff, f"on_instance_in_{low}_only", inst(side))
        diff.on_cell_in_a_only = lambda c: self.cells_only["A"].append(c.name)
        diff.on_cell_in_b_only = lambda c: self.cells_only["B"].append(c.name)
        diff.on_layer_in_a_only = lambda info: self.layers_only["A"].append(str(info))
        diff.on_layer_in_b_only = lambda info: self.layers_only["B"].append(str(info))
        diff.on_dbu_differs = lambda a, b: setattr(self, "dbu", (a, b))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        self.same = diff.compare(layout_a, layout_b, flags)

    def cell_keys(self, name):
        """Layers of a cell on which something differs."""
        return sorted({k for c, k, _ in list(self.shapes) + list(self.texts) if c == name})

    def cells(self):
        return sorted({c for c, _, _ in list(self.shapes) + list(self.texts)} | {c for c, _ in self.insts})


def pair_out(only_a, only_b, geometry):
    """Splits the items of A and B alike in geometry but not in properties
    from those that differ in geometry. Returns (changed A, changed B,
    property-only pairs)."""
    left = {}
    for item in only_a:
        left.setdefault(geometry(item), []).append(item)
    changed_b, pairs = [], []
    for item in only_b:
        match = left.get(geometry(item))
        if match:
            pairs.append((match.pop(), item))
        else:
            changed_b.append(item)
    changed_a = [item for items in left.values() for item in items]
    return changed_a, changed_b, pairs


# -----------------------------------------------------------------------------
# Top wiring
# -----------------------------------------------------------------------------
def plain(region):
    region.remove_properties()
    region.merged_semantics = False
    return region


def via_region(layout, arrays, key):
    """Shapes on one layer of the given via instances, in the top's frame."""
    region = plain(db.Region())
    index = layout.find_layer(*key)
    if index is None:
        return region
    for array in arrays:
        shapes = plain(db.Region(layout.cell(array.cell_index).shapes(index)))
        if shapes.is_empty():
            continue
        for trans in array.each_cplx_trans():
            region += shapes.transformed(trans)
    return region


def wiring_near(layout, top, index, vias, near):
    """Top wiring on one layer (own shapes and via instances) that overlaps a region."""
    if index is None or near.is_empty():
        return plain(db.Region())
    search = near.dup()
    search.merged_semantics = True
    iterator = db.RecursiveShapeIterator(layout, top, index, search.extents(1), True)
    iterator.unselect_cells([c for c in top.each_child_cell() if c not in vias])
    return plain(db.Region(iterator))


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
class Results:
    def __init__(self, out):
        self.failed = 0
        self.count = 0
        self.lines = []
        self.out = out

    def say(self, text):
        print(text)
        self.lines.append(text)

    def check(self, name, passed, figure, notes=()):
        self.count += 1
        self.failed += not passed
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        notes = list(notes)
        for text in notes[:10]:
            self.say(f"     {text}")
        if len(notes) > 10:
            self.say(f"     and {len(notes) - 10} more")


def compare(args):
    started = time.time()
    names = read_layer_names(args.lyp, args.lyt)
    layout_a = read_gds(args.a)
    layout_b = read_gds(args.b)
    results = Results(args.out)
    say = results.say
    say(f"gds layers: A {args.a} ({os.path.getsize(args.a) / 1e6:.1f} MB, {layout_a.cells()} cells)")
    say(f"gds layers: B {args.b} ({os.path.getsize(args.b) / 1e6:.1f} MB, {layout_b.cells()} cells)")

    # Top cells
    tops_a = sorted(c.name for c in layout_a.top_cells())
    tops_b = sorted(c.name for c in layout_b.top_cells())
    same_dbu = abs(layout_a.dbu - layout_b.dbu) < 1e-12
    good_tops = tops_a == tops_b and len(tops_a) == 1 and same_dbu
    results.check("top cells", good_tops, f"A {', '.join(tops_a)}, B {', '.join(tops_b)}; database unit "
                  f"A {layout_a.dbu} um, B {layout_b.dbu} um")
    if not good_tops:
        return finish(results, started)
    top_name = tops_a[0]
    top_a, top_b = layout_a.cell(top_name), layout_b.cell(top_name)
    layers_a, layers_b = layers_of(layout_a), layers_of(layout_b)
    vias_a = {c.cell_index() for c in layout_a.each_cell() if is_via_cell(c, layers_a, names)}
    vias_b = {c.cell_index() for c in layout_b.each_cell() if is_via_cell(c, layers_b, names)}
    via_names = {layout_a.cell(i).name for i in vias_a} | {layout_b.cell(i).name for i in vias_b}

    found = Differences(layout_a, layout_b)
    say(f"gds layers: hierarchical comparison of {layout_a.cells()} and {layout_b.cells()} cells: "
        f"{'identical' if found.same else 'differences in ' + str(len(found.cells())) + ' cells'}, "
        f"{time.time() - started:.1f} s")

    # Cell tree: every cell below the top, in its own frame
    faults, wiring_cells = [], []
    for side, layout, top in (("A", layout_a, top_a), ("B", layout_b, top_b)):
        for name in found.cells_only[side]:
            cell = layout.cell(name)
            parents = {layout.cell(p).name for p in cell.each_parent_cell()}
            if name in via_names and parents <= {top_name}:
                wiring_cells.append(f"via cell {name} in {side} only, placed by the top alone")
            else:
                faults.append(f"cell {name} in {side} only (placed by {', '.join(sorted(parents)) or 'nothing'})")
    cell_layers = Counter()
    for name in found.cells():
        if name == top_name:
            continue
        notes = []
        for key in found.cell_keys(name):
            count_a = len(found.shapes.get((name, key, "A"), [])) + len(found.texts.get((name, key, "A"), []))
            count_b = len(found.shapes.get((name, key, "B"), [])) + len(found.texts.get((name, key, "B"), []))
            notes.append(f"{key[0]}/{key[1]} {count_a} shapes only in A, {count_b} only in B")
            cell_layers[key] += 1
        insts_a, insts_b = found.insts.get((name, "A"), []), found.insts.get((name, "B"), [])
        if insts_a or insts_b:
            notes.append(f"instances {len(insts_a)} only in A, {len(insts_b)} only in B")
        faults.append(f"cell {name}: " + "; ".join(notes))
    common = len({c.name for c in layout_a.each_cell()} & {c.name for c in layout_b.each_cell()}) - 1
    differing = [n for n in found.cells() if n != top_name and n not in found.cells_only["A"] + found.cells_only["B"]]
    results.check("cell tree", not faults,
                  f"{common - len(differing)} of {common} cells below the top in both streams are identical in "
                  f"shapes, properties and instances; {len(faults) - len(differing)} other cells in one stream "
                  f"only; {len(wiring_cells)} via cells of the top's wiring in one stream only", faults + wiring_cells)

    # Placed instances of the top (via instances are wiring)
    insts_a = [i for i in found.insts.get((top_name, "A"), [])]
    insts_b = [i for i in found.insts.get((top_name, "B"), [])]
    placed_a = [i for i in insts_a if i[0] not in via_names]
    placed_b = [i for i in insts_b if i[0] not in via_names]
    moved_a, moved_b, renamed = pair_out(placed_a, placed_b, lambda i: (i[0], i[1]))
    moved = [f"only in A: {i[0]} {i[1]} {i[2]}" for i in moved_a] + \
            [f"only in B: {i[0]} {i[1]} {i[2]}" for i in moved_b]
    renames = [f"{a[0]} at {a[1]}: {a[2] or 'no name'} -> {b[2] or 'no name'}" for a, b in renamed]
    results.check("placed instances of the top", not moved,
                  f"{len(moved_a)} only in A, {len(moved_b)} only in B by cell, orientation and place; "
                  f"{len(renamed)} renamed", moved + renames)

    # Top wiring, layer by layer
    vias_only_a, vias_only_b, via_props = pair_out([i for i in insts_a if i[0] in via_names],
                                                   [i for i in insts_b if i[0] in via_names],
                                                   lambda i: (i[0], i[1]))
    say(f"gds layers: top wiring: {len(vias_only_a)} via instances only in A, {len(vias_only_b)} only in B, "
        f"{len(via_props)} with other properties alone")
    rows = []
    renamed_shapes = 0
    renamed_notes = []
    for key in sorted(set(layers_a) | set(layers_b)):
        shapes_a = found.shapes.get((top_name, key, "A"), [])
        shapes_b = found.shapes.get((top_name, key, "B"), [])
        shapes_a, shapes_b, pairs = pair_out(shapes_a, shapes_b, lambda s: str(s[0]))
        texts_a, texts_b, text_pairs = pair_out(found.texts.get((top_name, key, "A"), []),
                                                found.texts.get((top_name, key, "B"), []), lambda t: t[0])
        renamed_shapes += len(pairs) + len(text_pairs)
        renamed_notes += [f"{key[0]}/{key[1]} {a[0].bbox()}: {a[1] or 'none'} -> {b[1] or 'none'}" for a, b in pairs]
        renamed_notes += [f"{key[0]}/{key[1]} {a[0]}: {a[1] or 'none'} -> {b[1] or 'none'}" for a, b in text_pairs]
        only_a = plain(db.Region([s[0] for s in shapes_a])) + via_region(layout_a, [i[3] for i in vias_only_a], key)
        only_b = plain(db.Region([s[0] for s in shapes_b])) + via_region(layout_b, [i[3] for i in vias_only_b], key)
        count_a = only_a.count() + len(texts_a)
        count_b = only_b.count() + len(texts_b)
        xor_area = 0.0
        if not only_a.is_empty():
            xor_area += (only_a - wiring_near(layout_b, top_b, layers_b.get(key), vias_b, only_a)).area()
        if not only_b.is_empty():
            xor_area += (only_b - wiring_near(layout_a, top_a, layers_a.get(key), vias_a, only_b)).area()
        kind, name = layer_class(key, names)
        changed = bool(count_a or count_b or cell_layers[key])
        rows.append((key, name, kind, changed, count_a, count_b, xor_area * layout_a.dbu ** 2,
                     cell_layers[key], len(texts_a) + len(texts_b)))

    say("")
    say(f"{'layer':<8} {'name':<20} {'class':<9} {'status':<8} {'top only A':>10} {'top only B':>10} "
        f"{'XOR um2':>12} {'cells':>5}")
    for key, name, kind, changed, count_a, count_b, area, cells, texts in rows:
        note = f"  ({texts} of them texts)" if texts else ""
        say(f"{key[0]:>3}/{key[1]:<4} {name:<20} {kind:<9} {'changed' if changed else 'same':<8} "
            f"{count_a:>10} {count_b:>10} {area:>12.4f} {cells:>5}{note}")
    say("(top only A/B: shapes and texts of the top's wiring, its own and its vias', in one stream only; "
        "XOR: area of the XOR of the top's wiring; cells: cells below the top that differ on the layer)")
    say("")
    say(f"gds layers: {renamed_shapes} shapes and texts of the top differ in their properties (net names) alone")
    for text in renamed_notes[:10]:
        say(f"     {text}")
    base = [f"{k[0]}/{k[1]} {n}: {a} shapes only in A, {b} only in B, XOR {x:.4f} um2, {c} cells differ"
            for k, n, kind, changed, a, b, x, c, _ in rows if changed and kind == "base"]
    results.check("base layers unchanged", not base,
                  f"{len(base)} of {sum(r[2] == 'base' for r in rows)} base layers differ", base)
    changed = [r for r in rows if r[3]]
    masks = [f"{n.split()[0]} ({k[0]}/{k[1]})" for k, n, *_ in changed if n.endswith("drawing")]
    others = [f"{n} ({k[0]}/{k[1]})" for k, n, *_ in changed if not n.endswith("drawing")]
    say(f"gds layers: {len(rows)} layers with shapes, {len(changed)} changed, {len(rows) - len(changed)} unchanged")
    say(f"gds layers: masks that change: {', '.join(masks) or 'none'}"
        + (" (and the layers of the placed instances that differ, failed above)" if moved else ""))
    say(f"gds layers: other changed layers: {', '.join(others) or 'none'}")
    return finish(results, started)


def finish(results, started):
    results.say(f"gds layers: {results.count} items, {results.failed} failed, {time.time() - started:.1f} s")
    if results.out:
        os.makedirs(os.path.dirname(os.path.abspath(results.out)), exist_ok=True)
        with open(results.out, "w") as out:
            out.write("# GDS layers that differ between two streams of one top (written by scripts/gds_layers.py)\n")
            out.write("\n".join(results.lines) + "\n")
    return 1 if results.failed else 0


# -----------------------------------------------------------------------------
# Fault copies
# -----------------------------------------------------------------------------
def fault_copy(args):
    layout = read_gds(args.source)
    match = re.match(r"^(\d+)/(\d+)$", args.layer)
    box = [float(v) for v in args.box.split(",")]
    if not match or len(box) != 4:
        raise InputFault(f"--layer {args.layer} or --box {args.box} is not L/D and X0,Y0,X1,Y1")
    cell = layout.cell(args.cell) if args.cell else layout.top_cells()[0]
    if cell is None:
        raise InputFault(f"{args.source}: no cell {args.cell}")
    index = layout.layer(int(match.group(1)), int(match.group(2)))
    cell.shapes(index).insert(db.DBox(*box))
    layout.write(args.target)
    print(f"gds layers: wrote {args.target}: {args.source} with one box {args.box} um on {args.layer} in {cell.name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    verbs = parser.add_subparsers(dest="verb", required=True)
    comparing = verbs.add_parser("compare", help="list the layers that differ between A and B")
    comparing.add_argument("a", help="first GDS (the release before)")
    comparing.add_argument("b", help="second GDS (the change)")
    comparing.add_argument("--lyp", required=True, help="the kit's KLayout layer properties file")
    comparing.add_argument("--lyt", help="the kit's KLayout technology file, for names that the .lyp lacks")
    comparing.add_argument("--out", help="the list, also written here")
    faulting = verbs.add_parser("fault", help="copy a GDS with one box added")
    faulting.add_argument("source")
    faulting.add_argument("target")
    faulting.add_argument("--layer", required=True, help="L/D")
    faulting.add_argument("--box", required=True, help="X0,Y0,X1,Y1 in um")
    faulting.add_argument("--cell", help="the cell that takes the box (the top by default)")
    args = parser.parse_args()
    try:
        return compare(args) if args.verb == "compare" else fault_copy(args)
    except InputFault as fault:
        print(f"FAIL gds layers can't run: {fault}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

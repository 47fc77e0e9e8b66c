# =============================================================================
# gds_merge.py : top GDS from the final DEF and cell layouts
# =============================================================================
# Run by KLayout (-zz -r) with -rd design_name, in_def, tech_file, in_files
# (the kit's cell libraries), block_files (hardened blocks' GDS), out_file
# and allow_empty (a pattern of macros that have no layout).
#
# A hardened block's GDS carries its own copy of the kit's cells and of the
# vias it shares with the top. It is read last with OverwriteCell, so that
# those cells are replaced by the same layout once, not added a second time
# on top of the kit's (KLayout's default merges the shapes of equal names).
import re
import sys

import pya


def merge():
    errors = 0
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    layout = pya.Layout()
    layout.read(in_def, options)
    top_index = layout.cell(design_name).cell_index()

    # keep the DEF's own vias and the top; every other cell takes its layout
    # from the files below
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    for name in in_files.split():
        print(f"[INFO] cells {name}")
        layout.read(name)

    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in block_files.split():
        print(f"[INFO] block {name}")
        layout.read(name, block_options)

    result = pya.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(design_name)
    top.copy_tree(layout.cell(design_name))

    empty_ok = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if empty_ok is not None and empty_ok.fullmatch(cell.name):
                print(f"[INFO] black box '{cell.name}' kept empty")
            else:
                print(f"[ERROR] cell '{cell.name}' has no layout")
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell '{cell.name}'")
            errors += 1

    result.write(out_file)
    print(f"[INFO] wrote {out_file} with {result.cells()} cells, {errors} errors")
    return errors


sys.exit(1 if merge() else 0)

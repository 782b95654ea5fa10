# ============================================================================
# fold_cells.py : partition copies of kit cells folded into the kit's cells
# ============================================================================
"""Folds the copies of kit cells that came in with a partition's GDS."""

import os
import re
import sys

import klayout.db as db


def same_shapes(layout, first, second):
    if first.child_cells() or second.child_cells():
        return False
    for index in layout.layer_indexes():
        if not (db.Region(first.shapes(index)) ^ db.Region(second.shapes(index))).is_empty():
            return False
        if sorted(str(text) for text in db.Texts(first.shapes(index)).each()) != \
           sorted(str(text) for text in db.Texts(second.shapes(index)).each()):
            return False
    return True


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    cells = {cell.name: cell for cell in layout.each_cell()}

    # A partition's GDS brings its own copy of every kit cell it uses, which
    # the reader renames NAME$1. Each copy that matches the kit's cell shape
    # for shape is replaced by it, so that the checks see the kit's cells.
    folded = 0
    for copy in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        if not match or match.group(1) not in cells:
            continue
        original = cells[match.group(1)]
        if not same_shapes(layout, original, copy):
            sys.exit(f"fold: {copy.name} differs from {original.name}")
        for parent in list(copy.each_parent_inst()):
            instance = parent.inst()
            instance.cell_index = original.cell_index()
        layout.delete_cell(copy.cell_index())
        folded += 1

    partial = target + ".tmp"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(partial, options)
    os.replace(partial, target)
    print(f"fold: {folded} cell copies folded into the kit's cells, {sum(1 for _ in layout.each_cell())} cells left")


if __name__ == "__main__":
    main()

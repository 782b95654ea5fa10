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
    replace = {}
    for copy in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        if not match or match.group(1) not in cells:
            continue
        original = cells[match.group(1)]
        if not same_shapes(layout, original, copy):
            sys.exit(f"fold: {copy.name} differs from {original.name}")
        replace[copy.cell_index()] = original.cell_index()

    # Instances are collected before any is changed, because an edit moves
    # the others in their parent's list
    parents = {parent for index in replace for parent in layout.cell(index).each_parent_cell()}
    moved = 0
    for parent_index in parents:
        parent = layout.cell(parent_index)
        hits = [instance for instance in parent.each_inst() if instance.cell_index in replace]
        arrays = []
        for instance in hits:
            array = instance.cell_inst.dup()
            array.cell_index = replace[instance.cell_index]
            arrays.append(array)
        for instance in hits:
            parent.erase(instance)
        for array in arrays:
            parent.insert(array)
        moved += len(arrays)
    for index in replace:
        if not layout.cell(index).is_top():
            sys.exit(f"fold: {layout.cell(index).name} is still placed")
        layout.delete_cell(index)
    folded = len(replace)

    partial = target + ".tmp"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(partial, options)
    os.replace(partial, target)
    print(f"fold: {folded} cell copies folded into the kit's cells, {moved} instances moved, {sum(1 for _ in layout.each_cell())} cells left")


if __name__ == "__main__":
    main()

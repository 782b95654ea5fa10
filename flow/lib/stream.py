# ============================================================================
# stream.py : GDS of a routed block, merged with its cells
# ============================================================================
"""Streams a routed DEF to GDS with KLayout and merges the cells' layouts."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt), for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="cells that may stay without a GDS layout")
    parser.add_argument("--pins", required=True, help="PIN:DRAWN, the datatypes of pin shapes and of drawn metal")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The DEF reader puts the block's own pins on the pin purpose only. They are
# copied onto the drawn metal of their layer, because the DRC deck and the
# top's wires see only drawn metal, and a wire of the top could otherwise
# stop short of a pin.
def draw_pins(layout, top, pin_datatype, drawn_datatype):
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(info.layer, drawn_datatype)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    return copied


def main():
    args = arguments()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    pin_datatype, drawn_datatype = (int(value) for value in args.pins.split(":"))

    # Cells take their layout from the kit's GDS by the foreign name of their
    # LEF. A macro that the kit ships no layout for stays an empty cell, which
    # sign-off takes as a black box.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # ------------------------------------------------------------------------
    # Cells without a layout
    # ------------------------------------------------------------------------
    known = {cell.name for library in libraries for cell in library.each_cell()}
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in known:
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            continue
        if cell.is_leaf() and cell.bbox().empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    copied = draw_pins(layout, top, pin_datatype, drawn_datatype)
    print(f"stream: {copied} pin shapes copied from datatype {pin_datatype} to {drawn_datatype}")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    partial = args.out + ".tmp"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(partial, save)
    os.replace(partial, args.out)
    print(f"stream: wrote {args.out}, top cell {top.name}, {sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()

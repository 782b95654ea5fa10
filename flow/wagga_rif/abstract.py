# ============================================================================
# abstract.py : partition abstract with its true edge shapes
# ============================================================================
"""Writes the top's copy of the partition abstract."""

import os
import re
import sys

import klayout.db as db

# GDS layers of the routing and cut layers that the abstract obstructs
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0),
          "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}


def clip(value, low, high):
    return min(max(value, low), high)


def main():
    source, gds, target, cell_name = sys.argv[1:5]
    with open(source) as file:
        text = file.read()

    width, height = (float(value) for value in re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups())
    start = text.find("\n  OBS")
    end = text.find("\n  END", start)
    if start < 0 or end < 0:
        sys.exit(f"abstract: no obstructions in {source}")

    # The bloated obstructions reach as far as the partition's farthest
    # shape, so they cover the outer end of every edge pin. They are clipped
    # to the outline, and what the partition really draws past its outline
    # is added shape by shape: rail ends on M1, M2 and V1, and the strap
    # ends of the power grid on M3 to M5.
    clipped = []
    for line in text[start:end].split("\n"):
        match = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            line = "%s%g %g %g %g ;" % (match.group(1), clip(x0, 0, width), clip(y0, 0, height),
                                       clip(x1, 0, width), clip(y1, 0, height))
        clipped.append(line)

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"abstract: no cell {cell_name} in {gds}")
    outline = db.Region(db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))

    edge_shapes = 0
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        beyond = db.Region(cell.begin_shapes_rec(index)) - outline
        beyond.merge()
        if beyond.is_empty():
            continue
        clipped.append(f"    LAYER {name} ;")
        for box in beyond.each():
            box = box.bbox()
            clipped.append("     RECT  %g %g %g %g ;" % (box.left * layout.dbu, box.bottom * layout.dbu,
                                                       box.right * layout.dbu, box.top * layout.dbu))
            edge_shapes += 1

    result = text[:start] + "\n".join(clipped) + text[end:]
    print(f"abstract: obstructions clipped to {width:g} x {height:g} um, {edge_shapes} edge shapes added")

    # The copy is rewritten only when it changes, so that make reruns no
    # stage for an abstract that is the same
    if os.path.exists(target):
        with open(target) as file:
            if file.read() == result:
                return
    with open(target + ".tmp", "w") as file:
        file.write(result)
    os.replace(target + ".tmp", target)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gds.py : GDS view read back against the final layout
# ============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def def_components(path):
    """Die area in microns and the instance count of each master"""
    masters = {}
    die = None
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
                match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    die = [int(value) for value in match.groups()]
                if line.startswith('COMPONENTS'):
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = re.match(r'\s*-\s+\S+\s+(\S+)', line)
            if match:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if die is None or units is None or not masters:
        raise SystemExit(f'gds: no die, units or components in {path}')
    return [value / units for value in die], masters


def main():
    parser = argparse.ArgumentParser(description='GDS view against the final layout')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--empty', action='append', default=[],
                        help='pattern of a cell that may stay empty')
    parser.add_argument('--overhang', type=float, default=0.0,
                        help='microns that shapes may reach past the die')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    die, masters = def_components(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    results = []

    def check(ok, text):
        results.append(f'{"PASS" if ok else "FAIL"} {args.top} gds: {text}')

    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [args.top], f'top cells {tops}')
    top = layout.cell(args.top)
    if top is None:
        write(args.out, results + [f'FAIL {args.top} gds: no cell {args.top}'])
        return 1

    # Outline: every shape inside the die, and the die filled edge to edge
    box = top.dbbox()
    x0, y0, x1, y1 = die
    reach = args.overhang + 1e-4
    inside = box.left >= x0 - reach and box.bottom >= y0 - reach and box.right <= x1 + reach and box.top <= y1 + reach
    check(inside, f'bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} '
                  f'within the die {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} and {args.overhang:g} um')
    covered = box.width() >= 0.99 * (x1 - x0) and box.height() >= 0.99 * (y1 - y0)
    check(covered, f'bounding box {box.width():.3f} x {box.height():.3f} um spans the die')

    # Every master of the layout is a cell, placed as often as the DEF says
    names = {cell.name for cell in layout.each_cell()}
    missing = sorted(set(masters) - names)
    check(not missing, f'{len(masters)} masters of the DEF present as cells, missing {missing[:10]}')
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    wrong = sorted((name, count, counts.get(name, 0)) for name, count in masters.items()
                   if counts.get(name, 0) != count)
    check(not wrong, f'{sum(masters.values())} instances placed as in the DEF, differing {wrong[:10]}')
    check(True, f'{len(names)} cells in the layout')

    # No referenced cell without shapes, but those that the kit draws none of
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.bbox().empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            continue
        empty.append(cell.name)
    check(not empty, f'no empty cell referenced, allowed {args.empty}, found {sorted(empty)[:10]}')

    write(args.out, results)
    return 0 if all(line.startswith('PASS') for line in results) else 1


def write(path, results):
    with open(path, 'w') as out:
        out.write('\n'.join(results) + '\n')
        out.write('done\n')
    print('\n'.join(results))


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# bad_views.py : broken copies of hand-off views for the negative cases
# ============================================================================

import argparse
import re
import sys


def lef_pin_side(source, out, pin):
    """Moves every shape of a pin to the north edge"""
    with open(source) as handle:
        text = handle.read()
    height = float(re.search(r'SIZE\s+\S+\s+BY\s+(\S+)\s*;', text).group(1))
    start = text.index(f'PIN {pin}\n')
    end = text.index(f'END {pin}\n', start)

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f'RECT {x0:g} {height - (y1 - y0):g} {x1:g} {height:g}'
    block = re.sub(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', moved, text[start:end])
    with open(out, 'w') as handle:
        handle.write(text[:start] + block + text[end:])


def drop_flop(source, out, chain):
    """Leaves out the first flop of a chain, renumbering the rest"""
    lines = open(source).read().split('\n')
    result = []
    inside = False
    dropped = False
    position = 0
    for line in lines:
        if line.startswith('chain '):
            inside = line.split()[1] == str(chain)
            position = 0
        elif inside and re.match(r'\d+ (flop|lockup) ', line):
            kind, name = line.split()[1:]
            if kind == 'flop' and not dropped:
                dropped = True
                continue
            line = f'{position} {kind} {name}'
            position += 1
        result.append(line)
    if not dropped:
        raise SystemExit(f'bad_views: no flop in chain {chain} of {source}')
    open(out, 'w').write('\n'.join(result))


def mask_move_flop(source, out, chain):
    """Gives the first masked flop of a chain the position after its own"""
    lines = open(source).read().split('\n')
    inside = False
    for number, line in enumerate(lines):
        if line.startswith('chain '):
            inside = line.split()[1] == str(chain)
        elif inside and re.fullmatch(r'\d+ \S+', line):
            position, name = line.split()
            lines[number] = f'{int(position) + 1} {name}'
            open(out, 'w').write('\n'.join(lines))
            return
    raise SystemExit(f'bad_views: no masked flop in chain {chain} of {source}')


def mask_drop_output(source, out, port):
    lines = open(source).read().split('\n')
    kept = [line for line in lines if not line.startswith(f'output {port} ')]
    if len(kept) == len(lines):
        raise SystemExit(f'bad_views: no output {port} in {source}')
    open(out, 'w').write('\n'.join(kept))


def liberty_drop_pin(source, out, pin):
    text = open(source).read()
    start = text.index(f'    pin("{pin}") {{')
    end = text.index('\n    }\n', start) + len('\n    }\n')
    open(out, 'w').write(text[:start] + text[end:])


def sdc_stray_port(source, out):
    text = open(source).read()
    text += '\nset_input_delay 100 -clock [get_clocks core_clk] [get_ports no_such_port]\n'
    open(out, 'w').write(text)


def spef_drop_net(source, out, net):
    """Leaves out the parasitics of one net"""
    text = open(source).read()
    names = dict(re.findall(r'^\*(\d+) (\S+)$', text[:text.index('*D_NET')], re.M))
    index = next((key for key, name in names.items() if name == net), None)
    if index is None:
        raise SystemExit(f'bad_views: no net {net} in {source}')
    start = text.index(f'*D_NET *{index} ')
    end = text.index('*END', start) + len('*END\n')
    open(out, 'w').write(text[:start] + text[end:])


def netlist_bad_master(source, out, master):
    text = open(source).read()
    match = re.search(rf'^(\s*){re.escape(master)}(\s)', text, re.M)
    if not match:
        raise SystemExit(f'bad_views: no {master} in {source}')
    text = text[:match.start()] + f'{match.group(1)}NO_SUCH_CELL{match.group(2)}' + text[match.end():]
    open(out, 'w').write(text)


def gds_empty_cell(source, out, pattern):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    for cell in layout.each_cell():
        if re.fullmatch(pattern, cell.name):
            cell.clear_shapes()
            layout.write(out)
            print(f'bad_views: {cell.name} left empty')
            return
    raise SystemExit(f'bad_views: no cell like {pattern} in {source}')


def main():
    parser = argparse.ArgumentParser(description='Broken copies of hand-off views')
    parser.add_argument('kind', choices=['lef-pin-side', 'drop-flop', 'mask-move-flop', 'mask-drop-output',
                                         'liberty-drop-pin', 'sdc-stray-port', 'spef-drop-net',
                                         'netlist-bad-master', 'gds-empty-cell'])
    parser.add_argument('source')
    parser.add_argument('out')
    parser.add_argument('name', nargs='?')
    args = parser.parse_args()
    if args.kind == 'lef-pin-side':
        lef_pin_side(args.source, args.out, args.name)
    elif args.kind == 'drop-flop':
        drop_flop(args.source, args.out, int(args.name))
    elif args.kind == 'mask-move-flop':
        mask_move_flop(args.source, args.out, int(args.name))
    elif args.kind == 'mask-drop-output':
        mask_drop_output(args.source, args.out, args.name)
    elif args.kind == 'liberty-drop-pin':
        liberty_drop_pin(args.source, args.out, args.name)
    elif args.kind == 'sdc-stray-port':
        sdc_stray_port(args.source, args.out)
    elif args.kind == 'spef-drop-net':
        spef_drop_net(args.source, args.out, args.name)
    elif args.kind == 'netlist-bad-master':
        netlist_bad_master(args.source, args.out, args.name)
    else:
        gds_empty_cell(args.source, args.out, args.name)
    return 0


if __name__ == '__main__':
    sys.exit(main())

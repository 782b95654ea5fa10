#!/usr/bin/env python3
# ============================================================================
# mask.py : capture mask file against the chain order
# ============================================================================

import argparse
import re
import sys

from chains import read_order

READ_ROW = re.compile(r'(u_port(\d+))/g_way\[(\d+)\]\.read_row\[(\d+)\](\$\S*)?')
MASKED_OUTPUTS = ['hdr0_ready', 'hdr1_ready', 'vrd0_valid', 'vrd1_valid', 'cpl0_valid', 'cpl1_valid']


def read_mask(path):
    """({index: chain}, [output]) from a mask file; any line it cannot read
    fails"""
    chains = {}
    outputs = []
    current = None
    with open(path) as handle:
        lines = handle.read().split('\n')
    if not lines[0].startswith('# wagga_rif.capture_mask : ') or not lines[1].startswith('# Written by '):
        raise ValueError(f'{path}: no header naming the file and what wrote it')
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        match = re.fullmatch(r'chain (\d+) (\S+) (\S+) group (\S+) clock (\S+) masked (\d+)', line)
        if match:
            index = int(match.group(1))
            if index in chains:
                raise ValueError(f'{path}:{number}: chain {index} given twice')
            current = dict(input=match.group(2), output=match.group(3), group=match.group(4),
                           clock=match.group(5), count=int(match.group(6)), flops=[])
            chains[index] = current
            continue
        match = re.fullmatch(r'(\d+) (\S+)', line)
        if match and current is not None and not outputs:
            current['flops'].append((int(match.group(1)), match.group(2)))
            continue
        match = re.fullmatch(r'output (\S+) group (\S+) clock (\S+)', line)
        if match:
            outputs.append(match.groups())
            continue
        raise ValueError(f'{path}:{number}: cannot read {line!r}')
    return chains, outputs


def main():
    parser = argparse.ArgumentParser(description='Capture mask file against the chain order')
    parser.add_argument('--mask', required=True)
    parser.add_argument('--order', required=True)
    parser.add_argument('--partitions', type=int, required=True)
    parser.add_argument('--ways', type=int, required=True)
    parser.add_argument('--row-bits', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    results = []

    def check(ok, text):
        results.append(f'{"PASS" if ok else "FAIL"} wagga_rif capture mask: {text}')

    try:
        order = read_order(args.order)
        chains, outputs = read_mask(args.mask)
    except (OSError, ValueError) as error:
        write(args.out, [f'FAIL wagga_rif capture mask: {error}'])
        return 1

    # Chains as the order file gives them
    check(sorted(chains) == sorted(order), f'chains {sorted(chains)}, order file {sorted(order)}')
    differ = [index for index, chain in sorted(chains.items()) if index in order and
              any(chain[key] != order[index][key] for key in ('input', 'output', 'group', 'clock'))]
    check(not differ, f'ports, group and clock of every chain as in the order file, {len(differ)} differ {differ}')
    miscounted = [index for index, chain in sorted(chains.items()) if chain['count'] != len(chain['flops'])]
    check(not miscounted, f'flops listed as each chain\'s header counts, {len(miscounted)} differ {miscounted}')

    # Every masked flop at its position, and every read_row flop masked
    misplaced = []
    unordered = []
    unmasked = []
    extra = []
    masked = set()
    for index, chain in sorted(chains.items()):
        elements = order.get(index, {}).get('elements', [])
        positions = [position for position, _ in chain['flops']]
        if positions != sorted(set(positions)):
            unordered.append(index)
        for position, name in chain['flops']:
            if position >= len(elements) or elements[position] != ('flop', name):
                misplaced.append(f'{index}:{position} {name}')
            if not READ_ROW.fullmatch(name):
                extra.append(name)
            masked.add((index, name))
        for position, (kind, name) in enumerate(elements):
            if kind == 'flop' and READ_ROW.fullmatch(name) and (index, name) not in masked:
                unmasked.append(f'{index}:{position} {name}')
    check(not unordered, f'positions in shift order without repeats, {len(unordered)} chains not {unordered}')
    check(not misplaced, f'{len(misplaced)} masked flops not at their position in the order file {misplaced[:3]}')
    check(not unmasked, f'{len(unmasked)} read_row flops of the order file not masked {unmasked[:3]}')
    check(not extra, f'{len(extra)} masked flops other than read_row {extra[:3]}')

    # Counts: every bit of every way in every partition
    bits = {}
    for _, name in masked:
        match = READ_ROW.fullmatch(name)
        if match:
            bits.setdefault(int(match.group(2)), set()).add((int(match.group(3)), int(match.group(4))))
    expected = {(way, bit) for way in range(args.ways) for bit in range(args.row_bits)}
    per_partition = args.ways * args.row_bits
    short = [f'u_port{copy} ({len(bits.get(copy, set()))})' for copy in range(args.partitions)
             if bits.get(copy, set()) != expected]
    total = sum(len(found) for found in bits.values())
    check(not short and sorted(bits) == list(range(args.partitions)),
          f'{total} read_row flops in {len(bits)} partitions, {args.partitions} x {per_partition} expected, '
          f'short {short[:3]}')

    # Outputs masked in capture, each strobed by its pair's clock
    names = [name for name, _, _ in outputs]
    check(sorted(names) == sorted(MASKED_OUTPUTS) and len(names) == len(set(names)),
          f'{len(names)} masked outputs {names}, {len(MASKED_OUTPUTS)} expected')
    wrong = [name for name, group, clock in outputs
             if group != str(int(re.search(r'\d+', name).group()) // 2) or clock != f'scan_clk{group}']
    check(not wrong, f'masked outputs in their pair\'s group, {len(wrong)} not {wrong}')

    write(args.out, results)
    return 0 if all(line.startswith('PASS') for line in results) else 1


def write(path, results):
    with open(path, 'w') as out:
        out.write('\n'.join(results) + '\n')
        out.write('done\n')
    print('\n'.join(line for line in results if line.startswith('FAIL')) or f'{len(results)} mask checks passed')


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# chains.py : chain order file against netlists and stitching files
# ============================================================================

import argparse
import re
import sys

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_FIRST_CHAIN = 16


def read_order(path):
    """{index: chain} from an order file; any line it cannot read fails"""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            match = re.fullmatch(r'chain (\d+) (\S+) (\S+) group (\S+) clock (\S+) length (\d+) '
                                 r'lockups (\d+) inverts ([01])', line)
            if match:
                index = int(match.group(1))
                current = dict(input=match.group(2), output=match.group(3), group=match.group(4),
                               clock=match.group(5), length=int(match.group(6)),
                               lockups=int(match.group(7)), inverts=int(match.group(8)), elements=[])
                if index in chains:
                    raise ValueError(f'{path}:{number}: chain {index} given twice')
                chains[index] = current
                continue
            match = re.fullmatch(r'(\d+) (flop|lockup) (\S+)', line)
            if match and current is not None:
                if int(match.group(1)) != len(current['elements']):
                    raise ValueError(f'{path}:{number}: position {match.group(1)}, '
                                     f'{len(current["elements"])} expected')
                current['elements'].append((match.group(2), match.group(3)))
                continue
            raise ValueError(f'{path}:{number}: cannot read {line!r}')
    if not chains:
        raise ValueError(f'{path}: no chains')
    return chains


def read_stitching(path):
    """{index: (flops, lockup)} from the file that the stitching wrote"""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            match = re.fullmatch(r'chain (\d+) \S+ \S+ (\d+)', line)
            if match:
                current = int(match.group(1))
                chains[current] = [[], None, int(match.group(2))]
                continue
            match = re.fullmatch(r'\d+ (\S+) SI QN', line)
            if match:
                chains[current][0].append(match.group(1).replace('\\', ''))
                continue
            match = re.fullmatch(r'lockup (\S+) D Q', line)
            if match:
                chains[current][1] = match.group(1).replace('\\', '')
                continue
            raise ValueError(f'{path}: cannot read {line!r}')
    return chains


def scan_flops(path):
    """Names of the scan flops of a netlist"""
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*SDF\w+\s+(\\\S+|\S+)\s*\(', line)
            if match:
                names.add(match.group(1).lstrip('\\'))
    if not names:
        raise ValueError(f'{path}: no scan flops')
    return names


def main():
    parser = argparse.ArgumentParser(description='Chain order file against netlists and stitching files')
    parser.add_argument('--level', required=True, choices=['rif_port', 'wagga_rif'])
    parser.add_argument('--order', required=True)
    parser.add_argument('--stitching', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--partition-order')
    parser.add_argument('--partition-stitching')
    parser.add_argument('--partition-netlist')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    results = []

    def check(ok, text):
        results.append(f'{"PASS" if ok else "FAIL"} {args.level} chains: {text}')

    try:
        chains = read_order(args.order)
        stitched = read_stitching(args.stitching)
        flops = scan_flops(args.netlist)
        if args.level == 'wagga_rif':
            partition = read_order(args.partition_order)
            partition_stitched = read_stitching(args.partition_stitching)
            partition_flops = scan_flops(args.partition_netlist)
    except (OSError, ValueError) as error:
        write(args.out, [f'FAIL {args.level} chains: {error}'])
        return 1

    # Each chain on its own: counts, pins, group and clock
    expected = list(range(PARTITION_CHAINS)) if args.level == 'rif_port' else list(range(TOP_FIRST_CHAIN + 4))
    check(sorted(chains) == expected, f'chains {sorted(chains)}')
    for index, chain in sorted(chains.items()):
        kinds = [kind for kind, _ in chain['elements']]
        flop_count = kinds.count('flop')
        lockup_count = kinds.count('lockup')
        check(flop_count == chain['length'] and lockup_count == chain['lockups'],
              f'chain {index} lists {flop_count} flops and {lockup_count} lockups, '
              f'header {chain["length"]} and {chain["lockups"]}')
        check(chain['input'] == f'scan_in[{index}]' and chain['output'] == f'scan_out[{index}]',
              f'chain {index} runs from {chain["input"]} to {chain["output"]}')
        if args.level == 'rif_port':
            group, clock = '-', 'scan_clk'
        else:
            group = str(min(index // PARTITION_CHAINS, 4))
            clock = f'scan_clk{group}'
        check(chain['group'] == group and chain['clock'] == clock,
              f'chain {index} in group {chain["group"]} on {chain["clock"]}, {group} on {clock} expected')
        check(kinds and kinds[-1] == 'lockup', f'chain {index} ends in a lockup latch')

    # Against the stitching files and the partition's own order
    def compare(index, elements, stitched_flops, lockups, where):
        names = [name for kind, name in elements if kind == 'flop']
        latches = [name for kind, name in elements if kind == 'lockup']
        same = names == stitched_flops and latches == lockups
        first = names[0] if names else '-'
        last = names[-1] if names else '-'
        check(same, f'chain {index} matches {where}: {len(names)} flops against {len(stitched_flops)}, '
                    f'ends {first} and {last}, lockups {latches}')

    if args.level == 'rif_port':
        for index, chain in sorted(chains.items()):
            if index in stitched:
                flops_in, lockup, _ = stitched[index]
                compare(index, chain['elements'], flops_in, [lockup], 'the stitching file')
            else:
                check(False, f'chain {index} is not in the stitching file')
        covered = [name for chain in chains.values() for kind, name in chain['elements'] if kind == 'flop']
    else:
        covered = []
        for index, chain in sorted(chains.items()):
            if index < TOP_FIRST_CHAIN:
                group, k = divmod(index, PARTITION_CHAINS)
                expect_flops = []
                expect_latches = []
                for port in (2 * group, 2 * group + 1):
                    if k not in partition_stitched:
                        check(False, f'chain {k} is not in the partition stitching file')
                        continue
                    flops_in, lockup, _ = partition_stitched[k]
                    expect_flops += [f'u_port{port}/{name}' for name in flops_in]
                    expect_latches.append(f'u_port{port}/{lockup}')
                compare(index, chain['elements'], expect_flops, expect_latches,
                        f'chain {k} of u_port{2 * group} and u_port{2 * group + 1}')
                segment = [(kind, f'u_port{port}/{name}') for port in (2 * group, 2 * group + 1)
                           for kind, name in partition.get(k, {}).get('elements', [])]
                check(chain['elements'] == segment,
                      f'chain {index} holds chain {k} of the partition order twice, lockups in place')
            elif index in stitched:
                flops_in, lockup, _ = stitched[index]
                compare(index, chain['elements'], flops_in, [lockup], 'the stitching file')
            else:
                check(False, f'chain {index} is not in the stitching file')
            covered += [name for kind, name in chain['elements'] if kind == 'flop']
        flops = flops | {f'u_port{port}/{name}' for port in range(PARTITIONS) for name in partition_flops}

    # Every scan flop of the netlist on exactly one chain
    doubled = len(covered) - len(set(covered))
    absent = sorted(flops - set(covered))
    unknown = sorted(set(covered) - flops)
    check(not doubled and not absent and not unknown,
          f'{len(flops)} scan flops of the netlist, {len(covered)} on chains, {doubled} twice, '
          f'absent {absent[:3]}, not in the netlist {unknown[:3]}')

    write(args.out, results)
    return 0 if all(line.startswith('PASS') for line in results) else 1


def write(path, results):
    with open(path, 'w') as out:
        out.write('\n'.join(results) + '\n')
        out.write('done\n')
    print('\n'.join(line for line in results if line.startswith('FAIL')) or f'{len(results)} chain checks passed')


if __name__ == '__main__':
    sys.exit(main())

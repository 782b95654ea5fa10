#!/usr/bin/env python3
# ============================================================================
# arcs.py : timing model port arcs against flat timing
# ============================================================================

import argparse
import math
import re
import sys

import liberty

# ----------------------------------------------------------------------------
# Arc classes
# ----------------------------------------------------------------------------
# Name, direction, clock and port pattern of each class in the functional
# mode
FUNCTIONAL = [
    ('header in',       'input',  'core_clk', r'hdr\d*_(valid|data\[\d+\])'),
    ('header ready',    'output', 'core_clk', r'hdr\d*_ready'),
    ('verdict out',     'output', 'core_clk', r'vrd\d*_(valid|data\[\d+\])'),
    ('completion out',  'output', 'core_clk', r'cpl\d*_(valid|data\[\d+\])'),
    ('ready in',        'input',  'core_clk', r'(vrd|cpl)\d*_ready'),
    ('ring in',         'input',  'ring_clk', r'ring_in_(valid|data\[\d+\])|ring_out_ready'),
    ('ring out',        'output', 'ring_clk', r'ring_in_ready|ring_out_(valid|data\[\d+\])'),
    ('strip in',        'input',  'core_clk', r'bc_(valid|data\[\d+\])|rst_n'),
    ('strip out',       'output', 'core_clk', r'ev_(valid|data\[\d+\])|init_done'),
]

# In the test modes the partition has scan_clk alone. The top times a
# port's streams against its pair's shift clock, a scan port against its
# chain's group and the ring against the top's own group. A chain ends in a
# lockup latch, which launches scan_out on the falling edge.
TEST = [
    ('header in',       'input',  'port',  r'hdr{port}_(valid|data\[\d+\])',                 'rising'),
    ('header ready',    'output', 'port',  r'hdr{port}_ready',                                'rising'),
    ('verdict out',     'output', 'port',  r'vrd{port}_(valid|data\[\d+\])',                 'rising'),
    ('completion out',  'output', 'port',  r'cpl{port}_(valid|data\[\d+\])',                 'rising'),
    ('ready in',        'input',  'port',  r'(vrd|cpl){port}_ready',                          'rising'),
    ('ring in',         'input',  'top',   r'ring_in_(valid|data\[\d+\])|ring_out_ready',    'rising'),
    ('ring out',        'output', 'top',   r'ring_in_ready|ring_out_(valid|data\[\d+\])',    'rising'),
    ('strip in',        'input',  'port',  r'bc_(valid|data\[\d+\])|rst_n',                  'rising'),
    ('strip out',       'output', 'port',  r'ev_(valid|data\[\d+\])|init_done',              'rising'),
    ('scan in',         'input',  'chain', r'scan_in\[{chain}\]',                            'rising'),
    ('scan out',        'output', 'chain', r'scan_out\[{chain}\]',                           'falling'),
]
PAIRS            = 4
CHAINS_PER_GROUP = 4
TOP_GROUP        = 4


def classes(level, mode):
    """[(name, direction, clock, pattern, edge)] of a level in a mode"""
    if mode == 'func':
        return [(name, direction, clock, pattern, 'rising') for name, direction, clock, pattern in FUNCTIONAL]
    if level == 'rif_port':
        return [(name, direction, 'scan_clk', pattern.format(port='', chain=r'\d+'), edge)
                for name, direction, _, pattern, edge in TEST]
    found = []
    for name, direction, owner, pattern, edge in TEST:
        if owner == 'top':
            found.append((name, direction, f'scan_clk{TOP_GROUP}', pattern, edge))
        elif owner == 'port':
            for pair in range(PAIRS):
                ports = f'[{2 * pair}{2 * pair + 1}]'
                found.append((name, direction, f'scan_clk{pair}', pattern.format(port=ports), edge))
        else:
            for group in range(TOP_GROUP + 1):
                chains = '|'.join(str(CHAINS_PER_GROUP * group + k) for k in range(CHAINS_PER_GROUP))
                found.append((name, direction, f'scan_clk{group}', pattern.format(chain=f'({chains})'), edge))
    return found

# Grid points near which the model is read and flat timing is run: a
# clock and data slew of 40 ps and the 10 fF load of the constraints
CLOCK_SLEW = 40.0
DATA_SLEW  = 40.0
LOAD       = 10.0

# The timer adds a model output pin's own capacitance, which holds the
# wire inside the level, to the load of the net outside. A table is read
# at the outside load plus that capacitance, so the flat run is loaded
# with the index value less the pin's capacitance. Loads are kept to
# 1e-5 fF.
LOAD_PLACES = 5

# The model's values are written to 0.01 ps, so a difference within half
# of that is rounding and no optimism
TOLERANCE = 0.005

# The level above derates a model's delay arcs like any cell delay, and
# leaves its setup and hold checks as they are. The derates are given on
# the command line from the top's constraints.
DERATES = {'early': 1.0, 'late': 1.0}

CLOCK_AXIS = ('related_pin_transition', 'input_net_transition')
DATA_AXIS  = 'constrained_pin_transition'
LOAD_AXIS  = 'total_output_net_capacitance'


def class_of(port, arc_classes):
    for name, direction, clock, pattern, edge in arc_classes:
        if re.fullmatch(pattern, port):
            return name, direction, clock, edge
    return None


def model_arcs(path, cell_name, arc_classes):
    """{port: {check: {rf: Table}}} for the classed ports of the model, and
    {port: {rf: capacitance}} for its outputs. Checks are setup, hold, late
    and early; the early clock-to-output group is the one with an
    sdf_cond."""
    library = liberty.parse(path)
    templates = liberty.templates(library)
    cell = liberty.cell(library, cell_name)
    arcs = {}
    capacitances = {}
    for port, pin in liberty.pins(cell).items():
        found = class_of(port, arc_classes)
        if not found:
            continue
        _, direction, clock, edge = found
        if direction == 'output':
            capacitances[port] = {rf: float(pin.get(f'{rf}_capacitance', pin.get('capacitance', 0.0)))
                                  for rf in ('rise', 'fall')}
        checks = {}
        late_groups = []
        early_groups = []
        for timing in pin.find('timing'):
            if timing.get('related_pin') != clock:
                continue
            kind = timing.get('timing_type')
            if direction == 'input' and kind in ('setup_rising', 'hold_rising'):
                check = 'setup' if kind == 'setup_rising' else 'hold'
                for rf, table in (('rise', 'rise_constraint'), ('fall', 'fall_constraint')):
                    groups = timing.find(table)
                    if groups:
                        checks.setdefault(check, {})[rf] = liberty.Table(groups[0], templates)
            elif direction == 'output' and kind == f'{edge}_edge':
                (early_groups if timing.get('sdf_cond') is not None else late_groups).append(timing)
        if direction == 'output':
            if len(late_groups) > 1 or len(early_groups) > 1:
                raise ValueError(f'{path}: {port} has {len(late_groups)} late and {len(early_groups)} early groups')
            late = late_groups[0] if late_groups else None
            early = early_groups[0] if early_groups else late
            for check, timing in (('late', late), ('early', early)):
                if timing is None:
                    continue
                for rf, table in (('rise', 'cell_rise'), ('fall', 'cell_fall')):
                    groups = timing.find(table)
                    if groups:
                        checks.setdefault(check, {})[rf] = liberty.Table(groups[0], templates)
        arcs[port] = checks
    return arcs, capacitances


def common_index(tables, axis_names, target, what):
    common = None
    for table in tables:
        index = None
        for name in axis_names:
            index = table.axis(name)
            if index is not None:
                break
        if index is None:
            continue
        values = {round(value, 6) for value in index}
        common = values if common is None else common & values
    if common is None:
        return target
    if not common:
        raise ValueError(f'{what}: the tables share no index value')
    return min(common, key=lambda value: (abs(value - target), value))


# ----------------------------------------------------------------------------
# Conditions for the flat session
# ----------------------------------------------------------------------------
def nearest(index, target):
    return min((round(value, 6) for value in index), key=lambda value: (abs(value - target), value))


def table_load(table, own):
    """Each clock-to-output table is read at its own index value nearest
    the constraints' load plus the pin's own capacitance, so that no value
    is interpolated. Returns the index value and the outside load of the
    flat run."""
    index = [value for value in (table.axis(LOAD_AXIS) or [LOAD + own]) if value >= own - 1e-6]
    if not index:
        raise ValueError(f'no load index at or above the pin capacitance {own:g} fF')
    point = nearest(index, LOAD + own)
    return point, round(max(point - own, 0.0), LOAD_PLACES)


def write_conditions(args):
    arc_classes = classes(args.cell, args.mode)
    arcs, capacitances = model_arcs(args.model, args.cell, arc_classes)
    by_clock = {}
    data_slews = {}
    loads = {}
    for port, checks in arcs.items():
        _, direction, clock, _ = class_of(port, arc_classes)
        tables = [table for rfs in checks.values() for table in rfs.values()]
        by_clock.setdefault(clock, []).extend(tables)
        if direction == 'input':
            data_slews[port] = common_index(tables, (DATA_AXIS,), DATA_SLEW, port)
        else:
            loads[port] = sorted({table_load(table, capacitances[port][rf])[1]
                                  for rfs in checks.values() for rf, table in rfs.items()})
    clock_slews = {clock: common_index(tables, CLOCK_AXIS, CLOCK_SLEW, clock)
                   for clock, tables in by_clock.items()}

    def tcl_dict(values):
        def text(value):
            return f'{{{" ".join(f"{entry:.10g}" for entry in value)}}}' if isinstance(value, list) else f'{value:.10g}'
        return ' '.join(f'{{{key}}} {text(value)}' for key, value in sorted(values.items()))

    with open(args.out, 'w') as out:
        out.write(f'# Written by checks/views/arcs.py from {args.model}\n')
        out.write(f'set clock_slews {{{tcl_dict(clock_slews)}}}\n')
        out.write(f'set data_slews {{{tcl_dict(data_slews)}}}\n')
        out.write(f'set loads {{{tcl_dict(loads)}}}\n')
        out.write(f'set default_data_slew {DATA_SLEW:g}\n')
        out.write(f'set default_load {LOAD:g}\n')
        out.write('set classes {\n')
        for name, direction, clock, pattern, _ in arc_classes:
            out.write(f'  {{{{{name}}} {direction} {clock} {{^({pattern})$}}}}\n')
        out.write('}\n')
    print(f'arcs: {len(arcs)} model ports, clock slews {clock_slews}')


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def read_flat(path):
    rows = {}
    slews = {}
    falls = {}
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'done':
                done = True
            elif fields[0] == 'clock_slew':
                slews[fields[1]] = float(fields[2])
            elif fields[0] == 'clock_edges':
                falls[fields[1]] = float(fields[3]) - float(fields[2])
            elif fields[0] == 'port':
                port, name, direction, clock, period, slew_or_load = fields[1:7]
                values = [None if value == 'none' else float(value) for value in fields[7:11]]
                rows.setdefault(port, {})[round(float(slew_or_load), 6)] = dict(
                    cls=name, direction=direction, clock=clock, period=float(period),
                    max={'rise': values[0], 'fall': values[1]},
                    min={'rise': values[2], 'fall': values[3]})
            elif fields[0] and not fields[0].startswith('#'):
                raise ValueError(f'{path}: cannot read line {line.strip()!r}')
    if not done:
        raise ValueError(f'{path}: the flat session did not finish')
    return rows, slews, falls


def flat_value(row, check, rf, launch):
    """A clock-to-output value counts from the launching edge, which lies
    launch ps after the rising edge that the slack counts from"""
    if check in ('setup', 'late'):
        slack = row['max'][rf]
        return None if slack is None else row['period'] - slack - launch
    slack = row['min'][rf]
    if slack is None:
        return None
    return -slack if check == 'hold' else slack - launch


def margin(check, model, flat):
    """Positive where the model is pessimistic"""
    return flat - model if check == 'early' else model - flat


def compare(level, mode, corner, grade, model_path, flat_path):
    arc_classes = classes(level, mode)
    arcs, capacitances = model_arcs(model_path, level, arc_classes)
    rows, slews, falls = read_flat(flat_path)
    results = []
    faults = []
    notes = []
    where = f'{level} {mode} {corner} {grade}'
    for port, conditions in sorted(rows.items()):
        checks = arcs.get(port, {})
        first = next(iter(conditions.values()))
        kinds = ('setup', 'hold') if first['direction'] == 'input' else ('late', 'early')
        found = class_of(port, arc_classes)
        if found is None or found[2] != first['clock']:
            faults.append(f'{where} {port}: flat timing has it on {first["clock"]}, the classes on '
                          f'{found[2] if found else "no clock"}')
            continue
        launch = 0.0
        if found[3] == 'falling':
            if first['clock'] not in falls:
                faults.append(f'{where} {port}: flat timing gives no falling edge of {first["clock"]}')
                continue
            launch = falls[first['clock']]
        for check in kinds:
            for rf in ('rise', 'fall'):
                model_table = checks.get(check, {}).get(rf)
                if model_table is None:
                    for condition, row in conditions.items():
                        flat = flat_value(row, check, rf, launch)
                        if flat is not None:
                            faults.append(f'{where} {port} {check} {rf}: flat path of {flat:.2f} ps '
                                          f'at {condition:g}, no model arc')
                    continue
                point = {name: slews[first['clock']] for name in CLOCK_AXIS}
                if first['direction'] == 'input':
                    condition = next(iter(conditions))
                    point[DATA_AXIS] = condition
                else:
                    point[LOAD_AXIS], condition = table_load(model_table, capacitances[port][rf])
                if condition not in conditions:
                    faults.append(f'{where} {port}: flat timing has no run at {condition:g}')
                    continue
                row = conditions[condition]
                model = model_table.at(point) * DERATES.get(check, 1.0)
                flat = flat_value(row, check, rf, launch)
                if flat is None:
                    notes.append(f'{where} {port} {check} {rf}: model arc, no flat path')
                    continue
                gap = margin(check, model, flat)
                results.append((row['cls'], check, rf, port, model, flat, gap))
                if gap < -TOLERANCE:
                    faults.append(f'{where} {port} {check} {rf}: model {model:.2f} ps, '
                                  f'flat {flat:.2f} ps, optimistic by {-gap:.2f} ps')
    for port in sorted(set(arcs) - set(rows)):
        faults.append(f'{where} {port}: model arcs for a port that flat timing did not list')
    return results, faults, notes


CHECK_NAMES = {'setup': 'setup', 'hold': 'hold', 'late': 'clock to output, late', 'early': 'clock to output, early'}


def run_compare(args):
    lines = []
    all_faults = []
    all_notes = []
    table = []
    for level, mode, corner, grade, model_path, flat_path in args.run:
        try:
            results, faults, notes = compare(level, mode, corner, grade, model_path, flat_path)
        except (OSError, ValueError, KeyError) as error:
            all_faults.append(f'{level} {mode} {corner} {grade}: {error}')
            continue
        all_faults += faults
        all_notes += notes
        groups = {}
        for cls, check, rf, port, model, flat, gap in results:
            groups.setdefault((cls, check), []).append((abs(model - flat), gap, port, rf, model, flat))
        for (cls, check), entries in groups.items():
            largest = max(entries)
            worst = min(entries, key=lambda entry: entry[1])
            table.append((level, mode, corner, grade, cls, CHECK_NAMES[check], len(entries), largest[0],
                          worst[1], f'{worst[2]} {worst[3]}'))
        if not results:
            all_faults.append(f'{level} {mode} {corner} {grade}: no arc compared')

    names = list(dict.fromkeys([name for name, *_ in FUNCTIONAL] + [name for name, *_ in TEST]))
    modes = ['func', 'shift', 'capture']
    check_order = list(CHECK_NAMES.values())
    table.sort(key=lambda row: (row[0], modes.index(row[1]) if row[1] in modes else len(modes), row[2], row[3],
                                names.index(row[4]), check_order.index(row[5])))
    lines.append('Timing models against flat timing of the same build')
    lines.append(f'Model read at its own grid points nearest {CLOCK_SLEW:g} ps clock and data slew '
                 f'and {LOAD:g} fF load, tolerance {TOLERANCE} ps.')
    lines.append('An output table is read at the outside load plus the pin\'s own capacitance, '
                 'as the level above reads it.')
    lines.append(f'Clock-to-output arcs derated by {DERATES["early"]:g} early and {DERATES["late"]:g} late '
                 'as the level above derates them. Margin is positive where the model is pessimistic.')
    lines.append('')
    header = (f'{"level":10} {"mode":7} {"corner":6} {"grade":5} {"class":15} {"check":23} {"arcs":>5} '
              f'{"largest diff":>12} {"worst margin":>12}  worst arc')
    lines.append(header)
    lines.append('-' * len(header))
    for level, mode, corner, grade, cls, check, count, largest, worst, where in table:
        lines.append(f'{level:10} {mode:7} {corner:6} {grade:5} {cls:15} {check:23} {count:5d} {largest:12.2f} '
                     f'{worst:12.2f}  {where}')
    lines.append('')
    lines.append(f'{len(all_notes)} model arcs without a flat path')
    for note in all_notes[:20]:
        lines.append(f'  {note}')
    lines.append(f'{len(all_faults)} faults, the largest optimism first')

    def optimism(fault):
        match = re.search(r'optimistic by (\S+) ps', fault)
        return -float(match.group(1)) if match else -1e9
    for fault in sorted(all_faults, key=optimism)[:200]:
        lines.append(f'  FAIL {fault}')
    lines.append('FAIL model arcs' if all_faults else 'PASS model arcs')
    text = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if all_faults else 0


# ----------------------------------------------------------------------------
# Bad model for the negative case
# ----------------------------------------------------------------------------
def make_optimistic(args):
    """Copies a model with one table of one arc moved by the given amount in
    the optimistic direction"""
    with open(args.model) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.port}")')
    if start < 0:
        raise SystemExit(f'arcs: no pin {args.port} in {args.model}')
    end = text.find('\n    }\n', start)
    kind = {'setup': 'setup_rising', 'hold': 'hold_rising'}.get(args.check, args.edge + '_edge')
    at = -1
    for timing in re.finditer(r'timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (\w+);(\s*sdf_cond)?',
                              text[start:end]):
        related, found, early = timing.groups()
        if found != kind or (args.clock and related != args.clock):
            continue
        if args.check in ('late', 'early') and bool(early) != (args.check == 'early'):
            continue
        at = start + timing.start()
        break
    if at < 0:
        raise SystemExit(f'arcs: no {args.check} arc of {args.port} in {args.model}')
    table = 'rise_constraint' if args.check in ('setup', 'hold') else 'cell_rise'
    at = text.find(table, at)
    begin = text.find('values(', at)
    end = text.find(');', begin)
    shift = -args.amount if args.check != 'early' else args.amount

    def moved(match):
        return f'{float(match.group(0)) + shift:.2f}'
    body = re.sub(r'-?\d+(\.\d+)?(e-?\d+)?', moved, text[begin + len('values('):end])
    with open(args.out, 'w') as out:
        out.write(text[:begin + len('values(')] + body + text[end:])
    print(f'arcs: {args.port} {args.check} rise moved {shift:+g} ps into {args.out}')


def main():
    parser = argparse.ArgumentParser(description='Timing model port arcs against flat timing')
    commands = parser.add_subparsers(dest='command', required=True)
    conditions = commands.add_parser('conditions')
    conditions.add_argument('--mode', choices=['func', 'shift', 'capture'], default='func')
    conditions.add_argument('model')
    conditions.add_argument('cell')
    conditions.add_argument('out')
    compared = commands.add_parser('compare')
    compared.add_argument('--report', required=True)
    compared.add_argument('--derate', nargs=2, type=float, default=[1.0, 1.0], metavar=('EARLY', 'LATE'))
    compared.add_argument('--run', nargs=6, action='append', required=True,
                          metavar=('LEVEL', 'MODE', 'CORNER', 'GRADE', 'MODEL', 'FLAT'))
    bad = commands.add_parser('optimistic')
    bad.add_argument('model')
    bad.add_argument('port')
    bad.add_argument('check', choices=['setup', 'hold', 'late', 'early'])
    bad.add_argument('amount', type=float)
    bad.add_argument('out')
    bad.add_argument('--clock', help='the arc\'s related clock, where the pin has arcs of several')
    bad.add_argument('--edge', choices=['rising', 'falling'], default='rising')
    args = parser.parse_args()
    if args.command == 'conditions':
        write_conditions(args)
        return 0
    if args.command == 'optimistic':
        make_optimistic(args)
        return 0
    DERATES['early'], DERATES['late'] = args.derate
    return run_compare(args)


if __name__ == '__main__':
    sys.exit(main())

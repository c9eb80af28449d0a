#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import math
import os
import re
import sys

import liberty

parser = argparse.ArgumentParser()
parser.add_argument('skeleton')
parser.add_argument('output')
parser.add_argument('measured', nargs='+')
parser.add_argument('--corner', required=True)
parser.add_argument('--figures', required=True)
parser.add_argument('--netlist', required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f'views_liberty: {message}')


# MEASURED TABLES
# Each file holds one load step. Inputs are sampled by clock and data slew, outputs by clock slew
# and load.
axes = {}
inputs, outputs, trees = {}, {}, {}
input_samples, output_samples = {}, {}
steps = set()
leakage = None
for path in arguments.measured:
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == 'AXIS':
                values = [float(x) for x in words[2:]]
                if axes.setdefault(words[1], values) != values:
                    raise ValueError('axis')
            elif kind == 'STEP':
                steps.add(int(words[1]))
            elif kind == 'INPUT':
                inputs[words[1]] = (words[2], float(words[3]), words[4])
            elif kind == 'OUTPUT':
                if outputs.setdefault(words[1], (words[2], float(words[3]))) != (words[2], float(words[3])):
                    raise ValueError('output')
            elif kind == 'IN':
                input_samples[words[1], int(words[2]), int(words[3])] = [float(x) for x in words[4:8]]
            elif kind == 'OUT':
                output_samples[words[1], int(words[2]), int(words[3])] = [float(x) for x in words[4:12]]
            elif kind == 'TREE':
                trees.setdefault(words[1], {})[int(words[2])] = [float(x) for x in words[3:6]]
            elif kind == 'LEAKAGE':
                leakage = float(words[1])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            fail(f'{path} line {number} cannot be read: {line.strip()}')
if set(axes) != {'clock', 'data', 'load'} or leakage is None or not inputs or not outputs or not trees:
    fail(f'{" ".join(arguments.measured)} lack axes, ports, insertion or leakage')
clock_axis, data_axis, load_axis = axes['clock'], axes['data'], axes['load']
if steps != set(range(len(load_axis))):
    fail(f'load steps {sorted(steps)} measured, {len(load_axis)} wanted')


def grid(samples, port, column, columns):
    """Rows by clock slew, columns by data slew or load, of one measured column; None if not timed."""
    rows = []
    for clock_index in range(len(clock_axis)):
        row = []
        for index in range(columns):
            key = (port, clock_index, index)
            if key not in samples:
                fail(f'no sample of {port} at clock slew {clock_index}, column {index}')
            row.append(samples[key][column])
        rows.append(row)
    flat = [x for row in rows for x in row]
    if all(math.isinf(x) for x in flat):
        return None
    if any(math.isinf(x) for x in flat):
        fail(f'{port} is timed at some table points only')
    return rows


def text(rows):
    return ['"' + ','.join(f'{x:.3f}' for x in row) + '"' for row in rows]


def axis(values):
    return ['"' + ','.join(f'{x:g}' for x in values) + '"']


def table(kind, template, rows):
    group = liberty.Group(kind, [template])
    group.complex.append(('values', text(rows)))
    return group


# LIBRARY
source = open(arguments.skeleton).read()
root = liberty.parse(source, arguments.skeleton)
libraries = root.find('library')
if len(libraries) != 1 or len(libraries[0].find('cell')) != 1:
    fail(f'{arguments.skeleton} does not hold one library of one cell')
library = libraries[0]
cell = library.find('cell')[0]
if library.value('time_unit') != '1ps':
    fail(f'{arguments.skeleton} has time unit {library.value("time_unit")}, not 1ps')
units = library.arguments('capacitive_load_unit')
if units != ['1', 'fF']:
    fail(f'{arguments.skeleton} has load unit {units}, not 1 fF')

power = None
for row in csv.DictReader(open(arguments.figures)):
    if row.get('figure') == 'power_mw':
        power = float(row['value'])
if power is None:
    fail(f'{arguments.figures} has no power_mw figure')

# Only the clock pins' pulse width and period checks of the skeleton stay.
kept_kinds = ('min_pulse_width', 'minimum_period')
pins = liberty.cell_pins(cell)
for name, (pin, _) in pins.items():
    pin.groups = [g for g in pin.groups if g.kind != 'timing' or g.value('timing_type') in kept_kinds]

templates = {
    'views_check': [('variable_1', 'related_pin_transition'), ('variable_2', 'constrained_pin_transition'),
                    ('index_1', clock_axis), ('index_2', data_axis)],
    'views_delay': [('variable_1', 'input_net_transition'), ('variable_2', 'total_output_net_capacitance'),
                    ('index_1', clock_axis), ('index_2', load_axis)],
    'views_tree': [('variable_1', 'input_net_transition'), ('index_1', clock_axis)],
}
for name, entries in templates.items():
    template = liberty.Group('lu_table_template', [name])
    for key, value in entries:
        if key.startswith('variable'):
            template.simple[key] = value
        else:
            template.complex.append((key, axis(value)))
    library.groups.insert(0, template)

# SETUP AND HOLD
# Measured columns: setup slack rise and fall, hold slack rise and fall.
arcs = 0
for port, (clock, limit, kind) in sorted(inputs.items()):
    if port not in pins or clock not in pins:
        fail(f'{port} or its clock {clock} is not a pin of {arguments.skeleton}')
    pin = pins[port][0]
    for check, columns, convert in (('setup_rising', (0, 1), lambda s: limit - s), ('hold_rising', (2, 3), lambda s: -s)):
        tables = []
        for edge, column in zip(('rise_constraint', 'fall_constraint'), columns):
            rows = grid(input_samples, port, column, len(data_axis))
            if rows is not None:
                tables.append(table(edge, 'views_check', [[convert(x) for x in row] for row in rows]))
        if not tables:
            continue
        timing = liberty.Group('timing')
        timing.simple['related_pin'] = f'"{clock}"'
        timing.simple['timing_type'] = check
        timing.groups = tables
        pin.groups.append(timing)
        arcs += 1
    if kind == 'bounded' and not any(g.kind == 'timing' for g in pin.groups):
        fail(f'{port} has no setup arc')

# CLOCK TO OUTPUT
# Measured columns: setup slack rise and fall, hold slack rise and fall, late slew rise and fall,
# early slew rise and fall. The early arc carries sdf_cond "1'b1" and stands beside the late one,
# so that a timer takes the late arc for setup and the early one for hold.
for port, (clock, period) in sorted(outputs.items()):
    if port not in pins or clock not in pins:
        fail(f'{port} or its clock {clock} is not a pin of {arguments.skeleton}')
    pin = pins[port][0]
    for side, delays, slews, convert in (('late', (0, 1), (4, 5), lambda s: period - s),
                                         ('early', (2, 3), (6, 7), lambda s: s)):
        timing = liberty.Group('timing')
        timing.simple['related_pin'] = f'"{clock}"'
        timing.simple['timing_type'] = 'rising_edge'
        if side == 'early':
            timing.simple['sdf_cond'] = '"1\'b1"'
        for edge, delay, slew in (('rise', delays[0], slews[0]), ('fall', delays[1], slews[1])):
            rows = grid(output_samples, port, delay, len(load_axis))
            if rows is None:
                fail(f'{port} has no {side} {edge} arrival')
            timing.groups.append(table(f'cell_{edge}', 'views_delay', [[convert(x) for x in row] for row in rows]))
            timing.groups.append(table(f'{edge}_transition', 'views_delay', grid(output_samples, port, slew, len(load_axis))))
        pin.groups.append(timing)
        arcs += 1

# CLOCK INSERTION
# The earliest and latest register clock arrival, by the slew at the clock pin. The mean of the
# registers' arrivals, from which the port budgets count, is given at the pin's lowest slew.
library.complex.insert(0, ('define', ['clock_insertion_mean', 'pin', 'float']))
for clock, by_slew in sorted(trees.items()):
    if clock not in pins or sorted(by_slew) != list(range(len(clock_axis))):
        fail(f'insertion of {clock} is incomplete')
    pin = pins[clock][0]
    for check, column in (('min_clock_tree_path', 0), ('max_clock_tree_path', 1)):
        timing = liberty.Group('timing')
        timing.simple['timing_sense'] = 'positive_unate'
        timing.simple['timing_type'] = check
        row = [by_slew[index][column] for index in range(len(clock_axis))]
        timing.groups = [table('cell_rise', 'views_tree', [row]), table('cell_fall', 'views_tree', [row])]
        pin.groups.append(timing)
    pin.simple['clock_insertion_mean'] = f'{by_slew[0][2]:.3f}'

# LEAKAGE
leakage_unit = library.value('leakage_power_unit')
if leakage_unit != '1pW':
    fail(f'{arguments.skeleton} has leakage unit {leakage_unit}, not 1pW')
cell.simple['cell_leakage_power'] = f'{leakage * 1e12:.1f}'

# PIN CAPACITANCE
# The skeleton gives each pin its whole net's capacitance. An output's arcs were measured with its
# wire in place, so its pin carries none, or the chip would load the block's wire twice. An
# input's lumped wire would time the chip's driver slower than the block's resistive wire lets
# it, which is optimistic for hold, so the early end of its range is the capacitance of the
# input pins of the cells on its net alone, each at the early end of the kit's own range for that
# edge, which is what the timer takes for those pins in the block's early analysis.
def cell_pin_capacitance():
    wanted = {}
    text = open(arguments.netlist).read()
    for statement in text.split(';'):
        found = re.match(r'\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not found or found.group(1) in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        for pin, net in re.findall(r'\.(\w+)\(\s*([^()\s]+)\s*\)', found.group(3)):
            if net in pins and pins[net][0].value('direction', pins[net][1].value('direction') if pins[net][1] else None) == 'input':
                wanted.setdefault(net, []).append((found.group(1), pin))
    masters = {master for ends in wanted.values() for master, pin in ends}
    values = {}
    library_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lib', 'NLDM')
    for path in sorted(glob.glob(os.path.join(library_dir, f'asap7sc7p5t_*_{arguments.corner}_nldm_*.lib*'))):
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for master in masters:
            at = text.find(f'cell ({master})')
            if at < 0:
                continue
            body = text[at:text.find('\n  cell (', at + 1) if text.find('\n  cell (', at + 1) > 0 else len(text)]
            # A pin's own attributes stand ahead of its groups.
            for pin, pin_body in re.findall(r'pin \((\w+)\) \{([^{}]*)', body):
                nominal = re.search(r'\n\s*capacitance : ([\d.]+);', pin_body)
                if not nominal:
                    continue
                for edge in ('rise', 'fall'):
                    early = re.search(edge + r'_capacitance_range \(([\d.]+), ([\d.]+)\)', pin_body)
                    plain = re.search(r'\n\s*' + edge + r'_capacitance : ([\d.]+);', pin_body)
                    values[master, pin, edge] = float((early or plain or nominal).group(1))
    found = {}
    for net, ends in wanted.items():
        missing = [end for end in ends if (*end, 'rise') not in values]
        if missing:
            fail(f'no capacitance of {missing[0][0]} pin {missing[0][1]} at {net} in the kit of {arguments.corner}')
        found[net] = {edge: sum(values[(*end, edge)] for end in ends) for edge in ('rise', 'fall')}
    return found


lower = cell_pin_capacitance()
trimmed = 0
for name, (pin, bus) in pins.items():
    direction = pin.value('direction', bus.value('direction') if bus else None)
    if direction == 'output':
        for key in ('capacitance', 'rise_capacitance', 'fall_capacitance'):
            pin.simple.pop(key, None)
        pin.complex = [(key, value) for key, value in pin.complex if not key.endswith('capacitance_range')]
    elif direction == 'input' and pin.value('clock') != 'true' and name in lower:
        for edge in ('rise', 'fall'):
            total = pin.value(f'{edge}_capacitance', pin.value('capacitance'))
            if total is None:
                fail(f'{name} has no capacitance in {arguments.skeleton}')
            pin.complex = [(key, value) for key, value in pin.complex if key != f'{edge}_capacitance_range']
            pin.complex.append((f'{edge}_capacitance_range', [f'{min(lower[name][edge], float(total)):.6f}',
                                                               f'{float(total):.6f}']))
        trimmed += 1
if not trimmed:
    fail(f'no input of {arguments.netlist} reaches a cell pin of the kit')

# UNUSED TEMPLATES
used = set()


def collect(group):
    for child in group.groups:
        if child.names and child.kind not in ('pin', 'bus', 'cell', 'type', 'pg_pin', 'lu_table_template'):
            used.add(child.names[0])
        collect(child)


collect(cell)
library.groups = [g for g in library.groups if g.kind != 'lu_table_template' or g.names[0] in used]

comment = (f'Block pomelo at corner {arguments.corner}, under the functional constraints without a driving cell '
           f'on the clock ports. Arcs count from the clock edge at the clock port and carry the block\'s own '
           f'derates, without clock uncertainty. Power is an estimate: cell_leakage_power is the leakage of the '
           f'final netlist at this corner, and the sign-off power run gave {power:.1f} mW for the whole block at TT '
           f'on the workload bench run.')
library.simple['comment'] = f'"{comment}"'
lines = liberty.write(library, [])
with open(arguments.output, 'w') as out:
    out.write('/* ' + comment + ' */\n')
    out.write('\n'.join(lines) + '\n')
print(f'VIEWS {arguments.output}: {arcs} port arcs, {len(inputs)} inputs, {len(outputs)} outputs, '
      f'leakage {leakage * 1e3:.2f} mW')

#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import liberty  # noqa: E402
import views_signoff  # noqa: E402

TOLERANCE = 5.0  # ps, between the model's arcs and the flat block's timing
SLACK_TOLERANCE = 1.0  # ps, between the views' SDC and the block's own at every port

parser = argparse.ArgumentParser()
parser.add_argument('--lef', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--interface', required=True)
parser.add_argument('--liberty', action='append', default=[], metavar='CORNER=FILE')
parser.add_argument('--sdc', action='append', default=[], metavar='NAME=WRITTEN_SDC')
parser.add_argument('--flat', action='append', default=[], metavar='CORNER=LISTING')
parser.add_argument('--chip', action='append', default=[], metavar='CORNER=LISTING')
parser.add_argument('--signoff', action='append', default=[], metavar='CORNER=SIGNOFF_TIMING_LISTING')
parser.add_argument('--compare', action='append', default=[], metavar='CORNER=LISTING')
parser.add_argument('--spef', help='comparison of the views\' SPEF with sign-off\'s')
parser.add_argument('--session', action='append', default=[], metavar='LOG=STATUS')
parser.add_argument('--plain', action='append', default=[], metavar='SDC_VIEW')
parser.add_argument('--slacks', action='append', default=[], metavar='MODE_CORNER=VIEWS_LISTING,BLOCK_LISTING')
arguments = parser.parse_args()


class Failure(Exception):
    pass


def pairs(items):
    found = {}
    for item in items:
        name, _, path = item.partition('=')
        found[name] = path
    return found


def read(path):
    if not path or not os.path.isfile(path) or not os.path.getsize(path):
        raise Failure(f'{path or "a file"} is missing or empty')
    return open(path).read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb <= msb else -1
    return [f'{name}[{index}]' for index in range(lsb, msb + step, step)]


# SESSIONS
# A session that crashed or ended early leaves its status and its log's last line behind.
session_faults = []
for item in arguments.session:
    log, _, status = item.rpartition('=')
    text = open(log).read() if os.path.isfile(log) else ''
    if status != '0' or not re.search(r'^VIEWS ', text, re.M):
        name = os.path.basename(log)
        part = ('instance' if 'chip' in name else 'signoff' if 'signoff' in name or name == 'func.sdc.log'
                else 'timing' if 'flat' in name else 'constraints' if 'constraints' in name else 'ports')
        session_faults.append((part, f'session {os.path.basename(log)} ended with exit {status} or without its result'))


# NETLIST
def netlist_ports(path):
    text = read(path)
    found = re.search(r'\bmodule\s+pomelo\s*\((.*?)\);(.*?)\n\s*(?:wire|[A-Za-z]\w*\s+\\?\S+\s*\()', text, re.S)
    if not found:
        raise Failure(f'{path} has no module pomelo header')
    listed = [name.strip() for name in found.group(1).split(',')]
    ports = {}
    declared = {}
    for line in found.group(2).split(';'):
        line = line.strip()
        if not line:
            continue
        match = re.match(r'^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$', line)
        if not match:
            raise Failure(f'{path}: cannot read the declaration "{line}"')
        direction, msb, lsb, name = match.groups()
        msb, lsb = (int(msb), int(lsb)) if msb is not None else (None, None)
        declared[name] = (direction, msb, lsb)
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    if sorted(listed) != sorted(declared):
        raise Failure(f'{path}: the port list and the declarations differ')
    return ports, declared


# LEF
def lef_pins(path):
    text = read(path)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    if not size:
        raise Failure(f'{path} has no SIZE')
    pins = {}
    for name, body in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1\s*$', text, re.M | re.S):
        direction = re.search(r'DIRECTION (\w+)', body)
        use = re.search(r'USE (\w+)', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                if layer is None or len(words) < 6:
                    raise Failure(f'{path}: pin {name} has a shape without a layer')
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            raise Failure(f'{path}: pin {name} lacks a direction or a shape')
        pins[name] = (direction.group(1), use.group(1) if use else 'SIGNAL', shapes)
    section = re.search(r'^  OBS\n(.*?)^  END\s*$', text, re.M | re.S)
    obstructed = set(re.findall(r'^\s*LAYER (\S+)', section.group(1), re.M)) if section else set()
    return float(size.group(1)), float(size.group(2)), pins, obstructed


def interface_edges(path):
    edges = {}
    rows = re.split(r'^   \* - ', read(path).split('\nPorts\n', 1)[-1].split('\nValid/ready', 1)[0], flags=re.M)[1:]
    for row in rows:
        cells = [cell.strip() for cell in re.split(r'^     - ', row, flags=re.M)]
        if len(cells) != 6 or cells[0] == 'Port':
            continue
        for name in re.findall(r'``(\w+)``', cells[0]):
            edges[name] = cells[4]
    if len(edges) < 10:
        raise Failure(f'{path}: no port table with edges found')
    return edges


def base(name):
    return name.split('[')[0]


def index(name):
    found = re.search(r'\[(\d+)\]$', name)
    return int(found.group(1)) if found else 0


def check_ports(ports, declared, libraries):
    faults = []
    width, height, pins, obstructed = lef_pins(arguments.lef)
    edges = interface_edges(arguments.interface)
    directions = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}

    # Abstract: names and directions, supplies, obstructions, edges and bus order
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ('POWER', 'GROUND')}
    supplies = {name: pin for name, pin in pins.items() if pin[1] in ('POWER', 'GROUND')}
    missing, extra = set(ports) - set(signals), set(signals) - set(ports)
    if missing or extra:
        faults.append(f'LEF lacks {sorted(missing)[:4]} and adds {sorted(extra)[:4]}')
    for name in set(ports) & set(signals):
        if signals[name][0] != directions[ports[name]]:
            faults.append(f'LEF pin {name} is {signals[name][0]}, the netlist port {ports[name]}')
    for name, (direction, use, shapes) in supplies.items():
        if {shape[0] for shape in shapes} != {'M8', 'M9'}:
            faults.append(f'supply pin {name} is on {sorted({s[0] for s in shapes})}, not on M8 and M9')
    if sorted(pin[1] for pin in supplies.values()) != ['GROUND', 'POWER']:
        faults.append(f'supply pins {sorted(supplies)} are not one power and one ground pin')
    if obstructed != {f'M{n}' for n in range(1, 8)}:
        faults.append(f'obstructions on {sorted(obstructed)}, not on M1 to M7')
    placed = {}
    for name, (direction, use, shapes) in signals.items():
        layer, x0, y0, x1, y1 = shapes[0]
        touched = [edge for edge, on in (('west', x0 <= 1e-3), ('east', x1 >= width - 1e-3),
                                         ('south', y0 <= 1e-3), ('north', y1 >= height - 1e-3)) if on]
        wanted = edges.get(base(name))
        if wanted is None:
            faults.append(f'{name} has no edge in the interface table')
        elif touched != [wanted]:
            faults.append(f'{name} is on {touched or "no edge"}, the interface puts it {wanted}')
        placed[name] = (x0 + x1) / 2 if wanted in ('south', 'north') else -(y0 + y1) / 2
    for bus, (direction, msb, lsb) in declared.items():
        if msb is None:
            continue
        members = sorted((index(name), placed[name]) for name in bits(bus, msb, lsb) if name in placed)
        along = [position for _, position in members]
        if any(b <= a for a, b in zip(along, along[1:])):
            faults.append(f'bus {bus} is out of order along its edge')

    # Liberty: names, directions, buses and clocks
    for corner, path in sorted(libraries.items()):
        cell = liberty.parse(read(path), path).find('library')[0].find('cell')[0]
        found = liberty.cell_pins(cell)
        signals = {name: entry for name, entry in found.items()}
        missing, extra = set(ports) - set(signals), set(signals) - set(ports)
        if missing or extra:
            faults.append(f'{corner} Liberty lacks {sorted(missing)[:4]} and adds {sorted(extra)[:4]}')
        for name in set(ports) & set(signals):
            pin, bus = signals[name]
            if pin.value('direction', bus.value('direction') if bus else None) != ports[name]:
                faults.append(f'{corner} Liberty pin {name} is not an {ports[name]}')
            if bus is not None and bus.names[0] != base(name):
                faults.append(f'{corner} Liberty puts {name} in bus {bus.names[0]}')
        types = {t.names[0]: t for t in cell_library(path).find('type')}
        for bus in cell.find('bus'):
            kind = types.get(bus.value('bus_type'))
            want = declared.get(bus.names[0])
            if kind is None or want is None or want[1] is None:
                faults.append(f'{corner} Liberty bus {bus.names[0]} has no type or no netlist bus')
                continue
            if (int(kind.value('bit_from')), int(kind.value('bit_to'))) != (want[1], want[2]):
                faults.append(f'{corner} Liberty bus {bus.names[0]} is [{kind.value("bit_from")}:{kind.value("bit_to")}], '
                              f'the netlist [{want[1]}:{want[2]}]')
        for clock in ('clk', 'cfg_clk'):
            if clock not in found or found[clock][0].value('clock') != 'true':
                faults.append(f'{corner} Liberty has no clock pin {clock}')
    return faults


library_cache = {}


def cell_library(path):
    if path not in library_cache:
        library_cache[path] = liberty.parse(read(path), path).find('library')[0]
    return library_cache[path]


# SDC
def check_constraints(ports, written):
    faults = []
    inputs = {name for name, direction in ports.items() if direction == 'input'}
    outputs = {name for name, direction in ports.items() if direction == 'output'}
    for name, path in sorted(written.items()):
        text = read(path).replace('\\\n', ' ')
        named = {}
        for line in text.splitlines():
            command = line.split()[0] if line.strip() else ''
            for port in re.findall(r'get_ports \{([^}]+)\}', line):
                named.setdefault(port, set()).add(command)
        for port, commands in named.items():
            if port not in ports:
                faults.append(f'{name} SDC names {port}, which the netlist lacks')
            elif commands & {'set_output_delay', 'set_load'} and port not in outputs:
                faults.append(f'{name} SDC treats input {port} as an output')
            elif commands & {'set_input_delay', 'set_driving_cell', 'set_case_analysis', 'create_clock',
                             'set_input_transition'} and port not in inputs:
                faults.append(f'{name} SDC treats output {port} as an input')
        unnamed = sorted(set(ports) - set(named))
        if unnamed:
            faults.append(f'{name} SDC leaves {len(unnamed)} ports unnamed ({", ".join(unnamed[:3])})')
        log = path + '.log'
        if os.path.isfile(log):
            unmatched = re.findall(r'^(?:Warning|Error).*(?:not found|no match).*$', open(log).read(), re.M)
            if unmatched:
                faults.append(f'{name} SDC has patterns that match nothing: {unmatched[0]}')
    return faults


# TIMING AGAINST THE FLAT BLOCK
def arcs(pin, clock):
    return [t for t in pin.find('timing') if t.value('related_pin') == clock]


def check_timing(corner, flat_path, lib_path, loads):
    library = cell_library(lib_path)
    templates = {t.names[0]: t for t in library.find('lu_table_template')}
    pins = liberty.cell_pins(library.find('cell')[0])
    text = read(flat_path)
    slew = re.search(r'^SLEW ([\d.]+)$', text, re.M)
    if not slew:
        raise Failure(f'{flat_path} has no SLEW line')
    slew = float(slew.group(1))
    faults, worst, count, listed = [], {}, 0, set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[0] == 'SLEW':
            continue
        listed.add(words[1] if len(words) > 1 else '')
        if words[0] == 'UNTIMED' and len(words) == 3:
            pin = pins.get(words[1], (None,))[0]
            if pin is not None and [t for t in pin.find('timing') if t.value('related_pin')]:
                faults.append(f'{words[1]} has arcs, but the flat block times nothing there')
            continue
        if words[0] != 'PORT' or len(words) != 9:
            raise Failure(f'{flat_path} line {number} cannot be read: {line}')
        port, side, clock = words[1:4]
        limit = float(words[4])
        slacks = [float(x) for x in words[5:9]]
        if port not in pins:
            faults.append(f'{port} is not in the Liberty')
            continue
        timings = arcs(pins[port][0], clock)
        if side == 'input':
            flat = {('setup', 'rise'): limit - slacks[0], ('setup', 'fall'): limit - slacks[1],
                    ('hold', 'rise'): -slacks[2], ('hold', 'fall'): -slacks[3]}
            point = {'related_pin_transition': slew, 'constrained_pin_transition': slew}
            model = {}
            for timing in timings:
                check = timing.value('timing_type').split('_')[0]
                for table in timing.groups:
                    edge = table.kind.split('_')[0]
                    model[check, edge] = liberty.lookup(table, templates, point)
        else:
            flat = {('late', 'rise'): limit - slacks[0], ('late', 'fall'): limit - slacks[1],
                    ('early', 'rise'): slacks[2], ('early', 'fall'): slacks[3]}
            point = {'input_net_transition': slew, 'total_output_net_capacitance': loads.get(port, 0.0)}
            model = {}
            for timing in timings:
                if timing.value('timing_type') != 'rising_edge':
                    continue
                for table in timing.groups:
                    if not table.kind.startswith('cell_'):
                        continue
                    edge = table.kind.split('_')[1]
                    value = liberty.lookup(table, templates, point)
                    model['late', edge] = max(model.get(('late', edge), -math.inf), value)
                    model['early', edge] = min(model.get(('early', edge), math.inf), value)
        for key, value in flat.items():
            if abs(value) > 1e20 or math.isnan(value):
                if key in model:
                    faults.append(f'{port} has a {key[0]} {key[1]} arc, but no flat path')
                continue
            if key not in model:
                faults.append(f'{port} has no {key[0]} {key[1]} arc')
                continue
            difference = model[key] - value
            count += 1
            if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
                worst[key[0]] = (difference, port, key[1])
    for name, (pin, _) in pins.items():
        checks = {t.value('timing_type') for t in pin.find('timing')} & {'setup_rising', 'hold_rising', 'rising_edge'}
        if checks and name not in listed:
            faults.append(f'{name} has arcs, but the flat block has no such port')
    for kind, (difference, port, edge) in worst.items():
        if abs(difference) > TOLERANCE:
            faults.append(f'{kind} of {port} ({edge}) differs by {difference:+.1f} ps')
    return faults, worst, count, slew


# INSTANCE ON THE CHIP SIDE
def check_instance(corner, path, expected):
    faults, worst, timed = [], {}, set()
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[0] != 'PORT':
            raise Failure(f'{path} line {number} cannot be read: {line}')
        port = words[1]
        for kind, value in (('setup', words[3]), ('hold', words[4])):
            if value == 'INF':
                faults.append(f'{port} {kind} is not timed')
                continue
            value = float(value)
            if kind not in worst or value < worst[kind][0]:
                worst[kind] = (value, port)
        timed.add(port)
    if expected - timed:
        faults.append(f'{len(expected - timed)} ports with arcs have no neighbour ({", ".join(sorted(expected - timed)[:3])})')
    for kind, (value, port) in worst.items():
        if value < 0:
            faults.append(f'{kind} misses by {-value:.1f} ps at {port}')
    return faults, worst, len(timed)


# CONSTRAINTS VIEW
# Commands of plain SDC, and the only commands that a bracket may call.
SDC_COMMANDS = {
    'create_clock', 'create_generated_clock', 'set_clock_uncertainty', 'set_clock_latency', 'set_clock_transition',
    'set_propagated_clock', 'set_clock_groups', 'set_case_analysis', 'set_timing_derate', 'set_input_delay',
    'set_output_delay', 'set_load', 'set_driving_cell', 'set_input_transition', 'set_max_delay', 'set_min_delay',
    'set_false_path', 'set_multicycle_path', 'set_disable_timing', 'set_max_transition', 'set_max_capacitance',
    'set_max_fanout', 'set_units', 'current_design', 'set'}
SDC_QUERIES = {'get_ports', 'get_pins', 'get_cells', 'get_nets', 'get_clocks', 'get_lib_cells', 'all_inputs',
               'all_outputs', 'all_clocks', 'expr', 'list'}


def netlist_objects(path):
    cells, instances = set(), set()
    for cell, instance in re.findall(r'^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(', read(path), re.M):
        cells.add(cell)
        instances.add(instance.lstrip('\\'))
    return cells, instances


def check_plain(path, ports, cells, instances):
    faults = []
    defined = set()
    text = read(path).replace('\\\n', ' ')
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f'{os.path.basename(path)} line {number} is not plain SDC: {line[:60]}')
            continue
        if command == 'set':
            found = re.match(r'set (\w+) (-?[\d.]+)$', line)
            if not found:
                faults.append(f'{os.path.basename(path)} line {number} sets other than a number: {line[:60]}')
                continue
            defined.add(found.group(1))
        for called in re.findall(r'\[\s*([^\s\]]+)', re.sub(r'\{[^{}]*\}', '{}', line)):
            if called not in SDC_QUERIES:
                faults.append(f'{os.path.basename(path)} line {number} calls {called}')
        for variable in re.findall(r'\$(\w+)', line):
            if variable not in defined:
                faults.append(f'{os.path.basename(path)} line {number} reads ${variable}, which the file does not set')
        for kind, names in re.findall(r'(get_ports|get_pins|get_cells|get_lib_cells) \{([^}]+)\}', line):
            for name in names.split():
                if kind == 'get_ports':
                    known = name in ports
                elif kind == 'get_pins':
                    known = name.rpartition('/')[0] in instances
                elif kind == 'get_cells':
                    known = name in instances
                else:
                    known = name.rpartition('/')[2] in cells
                if not known:
                    faults.append(f'{os.path.basename(path)} line {number}: {kind} {name} is not in the netlist')
        for cell in re.findall(r'-lib_cell \{?(\w+)', line):
            if cell not in cells:
                faults.append(f'{os.path.basename(path)} line {number}: cell {cell} is not in the netlist')
    return faults


def port_slacks(path):
    found = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 7 or words[0] != 'PORT':
            raise Failure(f'{path} line {number} cannot be read: {line}')
        found[words[1]] = [math.inf if value == 'INF' else float(value) for value in words[3:7]]
    return found


def compare_slacks(name, views_path, block_path):
    faults, worst = [], {'setup': (0.0, '-'), 'hold': (0.0, '-')}
    views, block = port_slacks(views_path), port_slacks(block_path)
    untimed = set()
    if set(views) != set(block):
        faults.append(f'{name}: the listings name different ports ({sorted(set(views) ^ set(block))[:3]})')
    for port in sorted(set(views) & set(block)):
        for index, kind in enumerate(('setup', 'setup', 'hold', 'hold')):
            ours, theirs = views[port][index], block[port][index]
            if math.isinf(ours) or math.isinf(theirs):
                if ours != theirs and (port, kind) not in untimed:
                    untimed.add((port, kind))
                    faults.append(f'{name}: {port} {kind} is {"untimed" if math.isinf(ours) else f"{ours:.1f} ps"} '
                                  f'with the views\' SDC and {"untimed" if math.isinf(theirs) else f"{theirs:.1f} ps"} '
                                  f'with the block\'s')
                continue
            difference = ours - theirs
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
    for kind, (difference, port) in worst.items():
        if abs(difference) > SLACK_TOLERANCE:
            faults.append(f'{name}: {kind} of {port} differs by {difference:+.2f} ps')
    return faults, worst, len(block)


def report(part, faults, text):
    passed = not faults
    detail = text if passed else '; '.join(faults[:6]) + (f' (and {len(faults) - 6} more)' if len(faults) > 6 else '')
    print(f'CHECK views_{part} {"PASS" if passed else "FAIL"} {detail}')
    return passed


results = []
libraries = pairs(arguments.liberty)
written = pairs(arguments.sdc)

try:
    ports, declared = netlist_ports(arguments.netlist)
except Failure as failure:
    ports, declared = None, None
    netlist_fault = str(failure)

# PORTS
try:
    if ports is None:
        raise Failure(netlist_fault)
    faults = check_ports(ports, declared, libraries) + check_constraints(ports, written)
    faults += [fault for part, fault in session_faults if part == 'ports']
    inputs = sum(1 for d in ports.values() if d == 'input')
    results.append(report('ports', faults, f'{len(ports)} ports ({inputs} in, {len(ports) - inputs} out) alike in the '
                          f'LEF, the netlist, {len(written)} SDC and the Liberty of {" ".join(sorted(libraries))}; '
                          f'pins on their edges in bus order'))
except Failure as failure:
    results.append(report('ports', [str(failure)], ''))

# TIMING
try:
    loads = {}
    for line in read(written.get('model', '')).splitlines():
        found = re.match(r'set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]$', line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    faults, figures = [], []
    flats = pairs(arguments.flat)
    for corner in sorted(libraries):
        if corner not in flats:
            faults.append(f'{corner}: no flat listing')
            continue
        corner_faults, worst, count, slew = check_timing(corner, flats[corner], libraries[corner], loads)
        faults += [f'{corner}: {fault}' for fault in corner_faults]
        figures.append(f'{corner} worst ' + ', '.join(f'{kind} {worst[kind][0]:+.2f} ({worst[kind][1]})'
                                                    for kind in ('setup', 'hold', 'late', 'early') if kind in worst)
                       + f' over {count} values')
    if not figures:
        raise Failure('no corner has both a Liberty and a flat listing')
    faults += [fault for part, fault in session_faults if part == 'timing']
    results.append(report('timing', faults, f'within {TOLERANCE:g} ps at {slew:g} ps slews: ' + '; '.join(figures)))
except Failure as failure:
    results.append(report('timing', [str(failure)], ''))

# INSTANCE
try:
    faults, figures = [], []
    chips = pairs(arguments.chip)
    faults += [f'{corner}: no chip-side listing' for corner in sorted(set(libraries) - set(chips))]
    faults += [fault for part, fault in session_faults if part == 'instance']
    for corner, path in sorted(chips.items()):
        library = cell_library(libraries[corner])
        expected = set()
        for name, (pin, _) in liberty.cell_pins(library.find('cell')[0]).items():
            kinds = {t.value('timing_type') for t in pin.find('timing')}
            if kinds & {'hold_rising', 'rising_edge'}:
                expected.add(name)
        corner_faults, worst, timed = check_instance(corner, path, expected)
        faults += [f'{corner}: {fault}' for fault in corner_faults]
        figures.append(f'{corner} {timed} ports, worst setup {worst["setup"][0]:+.1f} ps ({worst["setup"][1]}), '
                       f'hold {worst["hold"][0]:+.1f} ps ({worst["hold"][1]})' if 'setup' in worst and 'hold' in worst
                       else f'{corner} no slack')
    if not figures:
        raise Failure('no chip-side listing')
    results.append(report('instance', faults, 'budgets met, no hold miss: ' + '; '.join(figures)))
except Failure as failure:
    results.append(report('instance', [str(failure)], ''))

# CONSTRAINTS
try:
    if ports is None:
        raise Failure(netlist_fault)
    if not arguments.plain or not arguments.slacks:
        raise Failure('no SDC view or no port slacks given')
    cells, instances = netlist_objects(arguments.netlist)
    faults = []
    for path in arguments.plain:
        faults += check_plain(path, ports, cells, instances)
    figures = []
    for name, paths in sorted(pairs(arguments.slacks).items()):
        views_path, _, block_path = paths.partition(',')
        log = views_path.rsplit('.', 1)[0] + '.log'
        if os.path.isfile(log):
            unmatched = re.findall(r'^(?:Warning|Error).*(?:not found|no match).*$', open(log).read(), re.M)
            if unmatched:
                faults.append(f'{name}: the views\' SDC has patterns that match nothing: {unmatched[0]}')
        pair_faults, worst, count = compare_slacks(name, views_path, block_path)
        faults += pair_faults
        figures.append(f'{name} setup {worst["setup"][0]:+.3f} ({worst["setup"][1]}) '
                       f'hold {worst["hold"][0]:+.3f} ({worst["hold"][1]})')
    faults += [fault for part, fault in session_faults if part == 'constraints']
    results.append(report('constraints', faults, f'{len(arguments.plain)} SDC files plain, naming only the netlist\'s '
                          f'objects; port slacks within {SLACK_TOLERANCE:g} ps of the block\'s SDC over {count} ports, '
                          f'worst difference: ' + '; '.join(figures)))
except Failure as failure:
    results.append(report('constraints', [str(failure)], ''))

# AGAINST SIGN-OFF
try:
    faults, figures = [], []
    compares, listings = pairs(arguments.compare), pairs(arguments.signoff)
    faults += [f'{corner}: no chip-side listing against sign-off' for corner in sorted(set(libraries) - set(compares))]
    faults += [fault for part, fault in session_faults if part == 'signoff']

    # Sign-off's slacks stand for the views' layout only where its extraction is the views' own.
    agreement = read(arguments.spef)
    if not re.search(r'^SPEF AGREE', agreement, re.M):
        faults.append(f'the views\' SPEF is not sign-off\'s: {(agreement.strip().splitlines() or ["no comparison"])[-1]}')
    for corner, path in sorted(compares.items()):
        if corner not in listings:
            raise Failure(f'{corner}: no sign-off listing')
        signoff, references, listed = views_signoff.signoff_slacks(listings[corner])
        rows, corner_faults, hidden = views_signoff.compare(views_signoff.chip_slacks(path), signoff, listed)
        faults += [f'{corner}: {fault}' for fault in corner_faults]
        if not rows:
            raise Failure(f'{corner}: no slack to compare with sign-off')
        for port, side, check, view, reference, difference in rows:
            if difference > views_signoff.BOUND:
                faults.append(f'{corner}: {port} {check} {view:+.1f} ps, {difference:.1f} ps above sign-off\'s {reference:+.1f}')
        worst = max(rows, key=lambda row: row[5])
        figures.append(f'{corner} {len(rows)} slacks, most optimistic {worst[5]:+.1f} ps ({worst[0]} {worst[2]})'
                       + (f', not listed by sign-off: {", ".join(hidden)}' if hidden else ''))
    if not figures:
        raise Failure('no chip-side listing against sign-off')
    results.append(report('signoff', faults, f'SPEF equal to sign-off\'s per net, no port more than '
                          f'{views_signoff.BOUND:g} ps more optimistic than sign-off: ' + '; '.join(figures)))
except (Failure, views_signoff.Failure) as failure:
    results.append(report('signoff', [str(failure)], ''))

print(f'views: {sum(results)} passed, {len(results) - sum(results)} failed')
sys.exit(0 if all(results) else 1)

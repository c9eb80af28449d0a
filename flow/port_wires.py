#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument('def_path', metavar='DEF')
parser.add_argument('liberty_path', metavar='LIBERTY', help='the Liberty whose pin capacitance picks the ports')
parser.add_argument('output', metavar='CSV')
parser.add_argument('--compare', metavar='LIBERTY', help='a second Liberty, whose pin capacitance is listed beside')
parser.add_argument('--above', type=float, default=8.0, help='pin capacitance in fF above which a port is listed')
arguments = parser.parse_args()


def fail(message):
    sys.exit(f'port_wires: {message}')


def capacitances(path):
    library = liberty.parse(open(path).read(), path).find('library')[0]
    found = {}
    for name, (pin, bus) in liberty.cell_pins(library.find('cell')[0]).items():
        value = pin.value('capacitance')
        if value is not None:
            found[name] = float(value)
            directions[name] = pin.value('direction', bus.value('direction') if bus else None)
    if not found:
        fail(f'{path} gives no pin capacitance')
    return found


directions = {}
picked = {port: value for port, value in capacitances(arguments.liberty_path).items() if value > arguments.above}
other = capacitances(arguments.compare) if arguments.compare else {}
if not picked:
    fail(f'no pin of {arguments.liberty_path} is above {arguments.above} fF')


# LAYOUT
# Components and pins by position, every net's connections, and the routing of the picked ports'
# nets. Distances are in um.
def unescape(name):
    return name.replace('\\', '')


units = None
components, pins, connections, routing = {}, {}, {}, {}
section = None
statement = []
with open(arguments.def_path) as layout:
    for line in layout:
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            units = float(words[3])
            continue
        if words[0] in ('COMPONENTS', 'PINS', 'NETS') and section is None:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += words
        if not statement or statement[-1] != ';':
            continue
        words, statement = statement, []
        if words[0] != '-':
            continue
        name = unescape(words[1])
        if section == 'COMPONENTS':
            at = words.index('PLACED') if 'PLACED' in words else words.index('FIXED') if 'FIXED' in words else -1
            if at > 0:
                components[name] = (words[2], int(words[at + 2]) / units, int(words[at + 3]) / units)
        elif section == 'PINS':
            at = words.index('FIXED') if 'FIXED' in words else words.index('PLACED') if 'PLACED' in words else -1
            if at > 0:
                pins[name] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
        else:
            text = ' '.join(words)
            head = text.split('+', 1)[0]
            connections[name] = [(unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
            if name in picked:
                routing[name] = text
if units is None or not components or not pins or not connections:
    fail(f'{arguments.def_path} lacks units, components, pins or nets')

by_instance = {}
for net, ends in connections.items():
    for instance, pin in ends:
        if instance != 'PIN':
            by_instance.setdefault(instance, []).append((net, pin))


def wire_length(text):
    """Length of the routed segments; vias and patches add none."""
    total = 0.0
    for statement in re.split(r'\bNEW\b|\+ ROUTED\b', text)[1:]:
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', statement.split('RECT')[0])
        previous = None
        for x, y in points:
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / units


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def module(instance):
    return instance.rsplit('.', 1)[0] if '.' in instance else ''


# Cell pins that drive their net in the kit.
DRIVING = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK'}


def served(start, forward):
    """Cells of a module first reached from the start, through the top level's buffers and inverters."""
    frontier, seen, found = [start], {start}, []
    for _ in range(6):
        following = []
        for instance in frontier:
            for net, pin in by_instance.get(instance, []):
                if (pin in DRIVING) != forward:
                    continue
                for other, other_pin in connections[net]:
                    if other == 'PIN' or other in seen or (other_pin in DRIVING) == forward:
                        continue
                    seen.add(other)
                    (found if module(other) else following).append(other)
        if found or not following:
            return found
        frontier = following
    return found


# Every enclosing module collects its cells' positions.
centres = {}
for name, (master, x, y) in components.items():
    owner = module(name)
    while owner:
        total = centres.setdefault(owner, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
        owner = module(owner)


# TABLE
# For each port: the cell at the other end of its wire, and the module whose cells that one serves
# (the loads of an input's buffer, the driver of an output's buffer), with that module's centre.
rows = []
for port in sorted(picked, key=lambda name: -picked[name]):
    if port not in routing or port not in pins:
        fail(f'{port} has no routed net or pin in {arguments.def_path}')
    ends = [(instance, pin) for instance, pin in connections[port] if instance != 'PIN']
    if not ends:
        fail(f'{port} reaches no cell')
    instance, pin = min(ends, key=lambda end: distance(pins[port], components[end[0]][1:]))
    master, x, y = components[instance]
    cells = served(instance, directions[port] == 'input')
    if not cells:
        fail(f'{instance} at {port} serves no module')
    owners = {}
    for cell in cells:
        owners[module(cell)] = owners.get(module(cell), 0) + 1
    owner = max(owners, key=owners.get)
    first = min((cell for cell in cells if module(cell) == owner), key=lambda cell: distance(components[cell][1:], (x, y)))
    total = centres[owner]
    centre = (total[0] / total[2], total[1] / total[2])
    # The unit of the top level that holds the module (a generate block names the instance within).
    parts = owner.split('.')
    parent = '.'.join(parts[:2] if parts[0].startswith('g_') and len(parts) > 1 else parts[:1])
    outer = centres[parent]
    outer_centre = (outer[0] / outer[2], outer[1] / outer[2])
    rows.append([port, directions[port], f'{picked[port]:.2f}', f'{other[port]:.2f}' if port in other else '',
                 f'{pins[port][0]:.3f}', f'{pins[port][1]:.3f}', f'{wire_length(routing[port]):.1f}',
                 instance, master, f'{x:.3f}', f'{y:.3f}', f'{distance(pins[port], (x, y)):.1f}',
                 first, components[first][0], f'{components[first][1]:.3f}', f'{components[first][2]:.3f}',
                 owner, str(total[2]), f'{centre[0]:.1f}', f'{centre[1]:.1f}', f'{distance(pins[port], centre):.1f}',
                 parent, str(outer[2]), f'{outer_centre[0]:.1f}', f'{outer_centre[1]:.1f}'])

with open(arguments.output, 'w') as out:
    out.write(f'# generated by flow/port_wires.py from {arguments.def_path} and {arguments.liberty_path}'
              + (f' (beside it {arguments.compare})' if arguments.compare else '') + '; do not edit\n')
    out.write('port,direction,pin_capacitance_ff,views_pin_capacitance_ff,pin_x_um,pin_y_um,wire_um,cell,master,'
              'cell_x_um,cell_y_um,pin_to_cell_um,served_cell,served_master,served_x_um,served_y_um,module,'
              'module_cells,module_x_um,module_y_um,pin_to_module_um,parent,parent_cells,parent_x_um,parent_y_um\n')
    for row in rows:
        out.write(','.join(f'"{value}"' if ',' in value else value for value in row) + '\n')
print(f'port_wires: {len(rows)} ports above {arguments.above:g} fF written to {arguments.output}')

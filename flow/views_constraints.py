#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--mode', required=True)
parser.add_argument('--written', action='append', required=True, metavar='CORNER=SDC',
                    help='the timer\'s write_sdc of the block\'s SDC, with its .arrivals listing beside it')
parser.add_argument('--out', required=True, help='directory of the views')
arguments = parser.parse_args()


def fail(message):
    sys.exit(f'views_constraints: {message}')


def number(match):
    text = f'{float(match.group(0)):.3f}'.rstrip('0').rstrip('.')
    return '0' if text == '-0' else text


def commands(path):
    text = open(path).read().replace('\\\n', ' ')
    found = []
    for line in text.splitlines():
        line = re.sub(r'\s+', ' ', line).strip()
        if not line or line.startswith('#') or line == 'current_design pomelo':
            continue
        line = re.sub(r'get_lib_cells \{\w+/(\w+)\}', r'get_lib_cells {*/\1}', line)
        line = re.sub(r'(?<![\w.\[])-?\d+\.\d+(?![\w\]])', number, line)
        found.append(line)
    return found


def arrivals(path):
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[0] != 'ARRIVAL':
            fail(f'{path}: cannot read "{line.strip()}"')
        clock, pin, early, late = words[1:]
        if clock in found and found[clock][0] != pin:
            fail(f'{path}: {clock} counts from two reference pins, {found[clock][0]} and {pin}')
        found[clock] = (pin, float(early), float(late))
    if not found:
        fail(f'{path} lists no reference arrival')
    return found


# SPLIT
# Port delays with a reference pin differ by corner and go to the corner's file; every other
# command must be the same at each corner.
delay = re.compile(r'^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max)( -add_delay)? '
                   r'-reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])$')
common = None
corners = {}
for item in arguments.written:
    corner, _, path = item.partition('=')
    shared, delays = [], []
    for line in commands(path):
        found = delay.match(line)
        if found:
            delays.append(found.groups())
        elif '-reference_pin' in line:
            fail(f'{path}: cannot read the reference pin of "{line}"')
        else:
            shared.append(line)
    if not delays:
        fail(f'{path} has no port delay with a reference pin')
    if common is not None and sorted(shared) != sorted(common):
        changed = sorted(set(shared) ^ set(common))[0]
        fail(f'{path} differs from the other corner outside the port delays: "{changed}"')
    common = common or shared
    corners[corner] = (delays, arrivals(path + '.arrivals'))

# CORNER-FREE FILE
mode = arguments.mode
named = ' or '.join(f'pomelo_{mode}_{corner}.sdc' for corner in corners)
with open(f'{arguments.out}/pomelo_{mode}.sdc', 'w') as out:
    out.write(f'# Port delays are in {named}, read after this file.\n')
    out.write('\n'.join(common) + '\n')

# CORNER FILES
# A -max delay counts from the late arrival and a -min delay from the early one. An output delay is
# the budget less the arrival, since the neighbour captures at that arrival.
for corner, (delays, found) in corners.items():
    lines = [f'# Port delays of pomelo_{mode}.sdc at {corner}, read after it.', '',
             '# CLOCK ARRIVAL',
             '# Each budget counts from its clock\'s arrival at the neighbouring register (ps), the early one',
             '# for -min and the late one for -max. These are the block\'s own arrivals at its register',
             '# nearest the mean arrival of the clock.']
    for clock, (pin, early, late) in sorted(found.items()):
        lines.append(f'# {clock}: {pin}')
        lines.append(f'set pomelo_{clock}_arrival_early {early:.3f}')
        lines.append(f'set pomelo_{clock}_arrival_late {late:.3f}')
    lines += ['', '# PORT DELAYS']
    for side, budget, clock, bound, add, ports in delays:
        if clock not in found:
            fail(f'{corner}: no arrival of {clock}')
        edge = 'late' if bound == 'max' else 'early'
        sign = '+' if side == 'input' else '-'
        lines.append(f'set_{side}_delay [expr {{{budget} {sign} $pomelo_{clock}_arrival_{edge}}}] '
                     f'-clock [get_clocks {{{clock}}}] -{bound}{add or ""} {ports}')
    with open(f'{arguments.out}/pomelo_{mode}_{corner}.sdc', 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'VIEWS pomelo_{mode}_{corner}.sdc: {len(delays)} port delays from '
          + ', '.join(f'{clock} at {early:.1f} to {late:.1f} ps' for clock, (pin, early, late) in sorted(found.items())))
print(f'VIEWS pomelo_{mode}.sdc: {len(common)} commands')

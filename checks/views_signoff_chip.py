#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import liberty  # noqa: E402

# A chip-side netlist around one instance of the block, written from the block's LEF and Liberty.
# Every budgeted port gets a neighbour register on the port's clock, clocked at the block's mean
# insertion. A launching register's clock to output is annotated (by SDF) to the port's input
# delay, and a capturing register's setup and hold to the port's output delay and its negated
# minimum, as the block's SDC gives them, so the chip meets timing where the block meets its budgets.
# For the comparison with sign-off, --reference takes the flat block's listing of sign-off's
# reference registers and clocks the neighbours as sign-off counts the budgets, and
# --driving-cells drives each input from a chip port with the SDC's driving cell in place of its
# launching register.
lef_path, lib_path, sdc_path, netlist_path, constraints_path, delays_path = sys.argv[1:7]
options = sys.argv[7:]
NEIGHBOUR = 'DFFHQNx1_ASAP7_75t_R'


def fail(message):
    sys.exit(f'views_chip: {message}')


lef_pins = {}
for name, direction in re.findall(r'^  PIN (\S+)\s*\n\s*DIRECTION (\w+)', open(lef_path).read(), re.M):
    lef_pins[name] = direction
if not lef_pins:
    fail(f'no pin in {lef_path}')

library = liberty.parse(open(lib_path).read(), lib_path).find('library')[0]
cell = library.find('cell')[0]
pins = liberty.cell_pins(cell)
clocks = {name: float(pin.value('clock_insertion_mean'))
          for name, (pin, _) in pins.items() if pin.value('clock') == 'true'}
if not clocks or any(value != value for value in clocks.values()):
    fail(f'{lib_path} gives no clock pin with clock_insertion_mean')
arrivals = {clock: {'launch': (mean, mean), 'capture': (mean, mean)} for clock, mean in clocks.items()}
slews = {}
with_drivers = '--driving-cells' in options

# REFERENCE ARRIVAL
# Sign-off launches an input's budget at the reference register's late arrival for setup and its
# early one for hold, and captures an output's the same way. Its clock reaches the block's pin
# through the SDC's driving cell, early on one side of a check and late on the other, while the
# chip-side clock reaches the pin at zero with the listed slew. Each neighbour therefore leaves
# out the driving cell's early or late share, whichever sign-off counts on the block's side.
if '--reference' in options:
    path = options[options.index('--reference') + 1] if options.index('--reference') + 1 < len(options) else ''
    lines = open(path).read().splitlines() if os.path.isfile(path) else []
    for line in lines:
        words = line.split()
        if len(words) != 8 or words[0] != 'REFERENCE' or words[1] not in clocks:
            fail(f'{path} line cannot be read: {line}')
        register_early, register_late, pin_early, pin_late, slew = map(float, words[3:8])
        arrivals[words[1]] = {'launch': (register_early - pin_late, register_late - pin_early),
                              'capture': (register_early - pin_early, register_late - pin_late)}
        slews[words[1]] = slew
    if sorted(slews) != sorted(clocks):
        fail(f'{path} gives the reference arrival of {sorted(slews)}, not of every clock {sorted(clocks)}')
related = {}
for name, (pin, _) in pins.items():
    for timing in pin.find('timing'):
        kind = timing.value('timing_type')
        if kind in ('setup_rising', 'hold_rising', 'rising_edge'):
            related[name] = timing.value('related_pin')

budgets = {}
loads = {}
drivers = {}
derates = {}
clock_lines = []
for line in open(sdc_path):
    if re.match(r'(create_clock|set_clock_uncertainty) ', line):
        clock_lines.append(line.strip())
    found = re.match(r'set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$', line)
    if found:
        side, value, clock, bound, port = found.groups()
        budgets.setdefault(port, {'side': side, 'clock': clock})[bound] = float(value)
    found = re.match(r'set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]$', line)
    if found:
        loads[found.group(2)] = float(found.group(1))
    found = re.match(r'(set_driving_cell -lib_cell (\S+) -pin \{?\w+\}? .*)\[get_ports \{(.+)\}\]$', line)
    if found:
        drivers[found.group(3)] = (found.group(1), found.group(2))
    found = re.match(r'set_timing_derate -(early|late) ([\d.]+)$', line.strip())
    if found:
        derates[found.group(1)] = float(found.group(2))
if not budgets:
    fail(f'no port delay in {sdc_path}')

# NETLIST
buses = {}
for name in lef_pins:
    found = re.match(r'^(\w+)\[(\d+)\]$', name)
    if found:
        buses.setdefault(found.group(1), []).append(int(found.group(2)))
scalars = [name for name in lef_pins if '[' not in name and lef_pins[name] != 'INOUT']


def wire(name):
    return 'n_' + re.sub(r'\W', '_', name)


used = []
body = []
driven = []
for name in sorted(lef_pins):
    if lef_pins[name] == 'INOUT' or name in clocks:
        continue
    if name not in budgets or name not in related:
        continue
    budget = budgets[name]
    clock = related[name]
    if budget['clock'] != clock:
        fail(f'{name} is on {clock} in the Liberty and on {budget["clock"]} in the SDC')
    if 'min' not in budget or 'max' not in budget:
        fail(f'{name} has no min and max delay in {sdc_path}')
    side = 'launch' if lef_pins[name] == 'INPUT' else 'capture'
    instance = f'{side}_{wire(name)[2:]}'
    if side == 'launch' and with_drivers and name in drivers:
        driven.append(name)
    elif side == 'launch':
        body.append(f'  {NEIGHBOUR} {instance} (.CLK({clock}), .D(), .QN({wire(name)}));')
    else:
        body.append(f'  {NEIGHBOUR} {instance} (.CLK({clock}), .D({wire(name)}), .QN());')
    used.append((name, side, instance, clock, budget))

# Pins without a budget or an arc get a wire that nothing drives or loads.
connections = [f'.{clock}({clock})' for clock in sorted(clocks)]
for bus, indices in sorted(buses.items()):
    if sorted(indices) != list(range(len(indices))):
        fail(f'bus {bus} of {lef_path} has gaps')
    bits = [wire(f'{bus}[{index}]') for index in sorted(indices, reverse=True)]
    connections.append(f'.{bus}({{{", ".join(bits)}}})')
for name in sorted(scalars):
    if name not in clocks:
        connections.append(f'.{name}({wire(name)})')
wires = [wire(name) for name in sorted(lef_pins) if lef_pins[name] != 'INOUT' and name not in clocks and name not in driven]
inputs = sorted(clocks) + [wire(name) for name in driven]

with open(netlist_path, 'w') as out:
    out.write(f'module chip ({", ".join(inputs)});\n')
    for name in inputs:
        out.write(f'  input {name};\n')
    for name in wires:
        out.write(f'  wire {name};\n')
    out.write(f'  pomelo block ({", ".join(connections)});\n')
    out.write('\n'.join(body) + '\nendmodule\n')

# CONSTRAINTS
# Both clocks are ideal at the block's pins, from which the model counts, with the block's own
# uncertainty, which the model leaves out.
if not any(line.startswith('create_clock') for line in clock_lines):
    fail(f'no clock in {sdc_path}')
with open(constraints_path, 'w') as out:
    out.write('\n'.join(clock_lines) + '\n')
    out.write('set_propagated_clock [all_clocks]\n')
    for clock, slew in sorted(slews.items()):
        out.write(f'set_input_transition {slew:g} [get_ports {clock}]\n')
    for name, side, instance, clock, budget in used:
        if side == 'capture' and name in loads:
            out.write(f'set_load {loads[name]} [get_nets {wire(name)}]\n')
    for name, side, instance, clock, budget in used:
        out.write(f'lappend ports [list {{{name}}} {side} {instance}]\n')
    # The driving cells are derated as the block's SDC derates its cells.
    for cell in sorted({drivers[name][1] for name in driven}):
        for side, value in sorted(derates.items()):
            out.write(f'set_timing_derate -{side} {value} -cell_delay [get_lib_cells */{cell}]\n')
    for name in driven:
        early, late = arrivals[budgets[name]['clock']]['launch']
        port = f'[get_ports {wire(name)}]'
        out.write(f'{drivers[name][0]}{port}\n')
        out.write(f'set_input_delay -clock {budgets[name]["clock"]} -max {late + budgets[name]["max"]:.3f} {port}\n')
        out.write(f'set_input_delay -clock {budgets[name]["clock"]} -min {early + budgets[name]["min"]:.3f} -add_delay {port}\n')
# The neighbours' clock arrival is folded into their delay and checks, since a capturing register
# would take its clock's early arrival for setup and the late one for hold, and sign-off takes the
# reference register's late arrival for setup and the early one for hold on both sides.
with open(delays_path, 'w') as out:
    out.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "chip")\n  (TIMESCALE 1ps)\n')
    for clock in sorted(clocks):
        sinks = ' '.join(f'(INTERCONNECT {clock} {instance}/CLK (0::0))'
                         for name, side, instance, other, budget in used if other == clock and name not in driven)
        out.write(f'  (CELL (CELLTYPE "chip") (INSTANCE) (DELAY (ABSOLUTE {sinks})))\n')
    for name, side, instance, clock, budget in used:
        if name in driven:
            continue
        early, late = arrivals[clock][side]
        low, high = budget['min'], budget['max']
        out.write(f'  (CELL (CELLTYPE "{NEIGHBOUR}") (INSTANCE {instance})\n')
        if side == 'launch':
            delay = f'({early + low:.3f}::{late + high:.3f})'
            out.write(f'    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN {delay} {delay}))))\n')
        else:
            out.write(f'    (TIMINGCHECK (SETUP D (posedge CLK) ({high - late:.3f}::{high - late:.3f})) '
                      f'(HOLD D (posedge CLK) ({early - low:.3f}::{early - low:.3f}))))\n')
    out.write(')\n')
print(f'VIEWS chip: {len(used) - len(driven)} neighbour registers and {len(driven)} driven ports around the block, '
      f'{len(lef_pins) - len(used)} pins without a budget or an arc, neighbours at '
      + ', '.join(f'{clock} {side} {early:.1f}:{late:.1f} ps' for clock, sides in sorted(arrivals.items())
                  for side, (early, late) in sides.items()))

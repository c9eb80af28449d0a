#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import liberty  # noqa: E402

# A chip-side netlist around one instance of the block, written from the block's LEF and Liberty.
# Every budgeted port gets a neighbour register on the port's clock, clocked at the block's mean
# insertion. A launching register's clock to output is annotated (by SDF) to the port's input
# budget, and a capturing register's setup and hold to the port's output budget and its negated
# minimum, as the views' SDC gives them, so the chip meets timing where the block meets its budgets.
# The SDC view counts each budget from a clock arrival that it sets, and only the budget is taken.
lef_path, lib_path, sdc_path, corner_sdc_path, netlist_path, constraints_path, ports_path, delays_path = sys.argv[1:9]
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
related = {}
for name, (pin, _) in pins.items():
    for timing in pin.find('timing'):
        kind = timing.value('timing_type')
        if kind in ('setup_rising', 'hold_rising', 'rising_edge'):
            related[name] = timing.value('related_pin')

budgets = {}
loads = {}
clock_lines = []
for line in open(sdc_path):
    if re.match(r'(create_clock|set_clock_uncertainty) ', line):
        clock_lines.append(line.strip())
    found = re.match(r'set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]$', line)
    if found:
        loads[found.group(2)] = float(found.group(1))
delay = re.compile(r'set_(input|output)_delay \[expr \{([-\d.]+) [-+] \$\w+\}\] -clock \[get_clocks \{(\w+)\}\] '
                   r'-(min|max)(?: -add_delay)? \[get_ports \{(.+)\}\]$')
for line in open(corner_sdc_path):
    if not line.startswith(('set_input_delay', 'set_output_delay')):
        continue
    found = delay.match(line)
    if not found:
        fail(f'cannot read the port delay "{line.strip()}" of {corner_sdc_path}')
    side, value, clock, bound, port = found.groups()
    budgets.setdefault(port, {'side': side, 'clock': clock})[bound] = float(value)
if not budgets:
    fail(f'no port delay in {corner_sdc_path}')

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
    if side == 'launch':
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
wires = [wire(name) for name in sorted(lef_pins) if lef_pins[name] != 'INOUT' and name not in clocks]

with open(netlist_path, 'w') as out:
    out.write(f'module chip ({", ".join(sorted(clocks))});\n')
    for clock in sorted(clocks):
        out.write(f'  input {clock};\n')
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
    for name, side, instance, clock, budget in used:
        if side == 'capture' and name in loads:
            out.write(f'set_load {loads[name]} [get_nets {{{wire(name)}}}]\n')
with open(ports_path, 'w') as out:
    for name, side, instance, clock, budget in used:
        out.write(f'{name} {side} {instance}\n')
with open(delays_path, 'w') as out:
    out.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "chip")\n  (TIMESCALE 1ps)\n')
    for clock, insertion in sorted(clocks.items()):
        sinks = ' '.join(f'(INTERCONNECT {clock} {instance}/CLK ({insertion:.3f}::{insertion:.3f}))'
                         for name, side, instance, other, budget in used if other == clock)
        out.write(f'  (CELL (CELLTYPE "chip") (INSTANCE) (DELAY (ABSOLUTE {sinks})))\n')
    for name, side, instance, clock, budget in used:
        low, high = budget['min'], budget['max']
        out.write(f'  (CELL (CELLTYPE "{NEIGHBOUR}") (INSTANCE {instance})\n')
        if side == 'launch':
            out.write(f'    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({low}::{high}) ({low}::{high})))))\n')
        else:
            out.write(f'    (TIMINGCHECK (SETUP D (posedge CLK) ({high}::{high})) (HOLD D (posedge CLK) ({-low}::{-low}))))\n')
    out.write(')\n')
print(f'VIEWS chip: {len(used)} neighbour registers around the block, '
      f'{len(lef_pins) - len(used)} pins without a budget or an arc')

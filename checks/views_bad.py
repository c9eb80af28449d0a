#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import liberty  # noqa: E402

action, source, target = sys.argv[1:4]


def liberty_pin(library, name):
    pin = liberty.cell_pins(library.find('cell')[0]).get(name)
    if pin is None:
        sys.exit(f'views_bad: no pin {name} in {source}')
    return pin[0]


def write_liberty(library):
    open(target, 'w').write('\n'.join(liberty.write(library, [])) + '\n')


if action == 'move_pin':
    # The pin's shapes go to the east edge at the same height.
    name = sys.argv[4]
    text = open(source).read()
    width = float(re.search(r'SIZE\s+([\d.]+)\s+BY', text).group(1))
    pattern = re.compile(r'(^  PIN ' + re.escape(name) + r'\n.*?^  END ' + re.escape(name) + r'$)', re.M | re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f'views_bad: no pin {name} in {source}')

    def east(match):
        x0, y0, x1, y1 = map(float, match.group(1).split())
        return f'RECT  {width - (x1 - x0):g} {y0:g} {width:g} {y1:g} ;'

    moved = re.sub(r'RECT\s+([\d.\s]+?)\s*;', east, found.group(1))
    open(target, 'w').write(text[:found.start()] + moved + text[found.end():])
elif action == 'shift_arc':
    # Every table of the pin's arcs of one kind moves by the shift.
    name, kind, shift = sys.argv[4], sys.argv[5], float(sys.argv[6])
    library = liberty.parse(open(source).read(), source).find('library')[0]
    shifted = 0
    for timing in liberty_pin(library, name).find('timing'):
        if timing.value('timing_type') != kind:
            continue
        for table in timing.groups:
            rows = table.arguments('values')
            table.set_complex('values', ['"' + ','.join(f'{float(x) + shift:.3f}' for x in row.split(',')) + '"'
                                         for row in rows])
            shifted += 1
    if not shifted:
        sys.exit(f'views_bad: {name} has no {kind} arc')
    write_liberty(library)
elif action == 'shift_inputs':
    # Setup and hold of every input move by the shift.
    shift = float(sys.argv[4])
    library = liberty.parse(open(source).read(), source).find('library')[0]
    shifted = 0
    for name, (pin, _) in liberty.cell_pins(library.find('cell')[0]).items():
        for timing in pin.find('timing'):
            if timing.value('timing_type') not in ('setup_rising', 'hold_rising'):
                continue
            for table in timing.groups:
                rows = table.arguments('values')
                table.set_complex('values', ['"' + ','.join(f'{float(x) + shift:.3f}' for x in row.split(',')) + '"'
                                             for row in rows])
                shifted += 1
    if not shifted:
        sys.exit(f'views_bad: {source} has no setup or hold arc')
    write_liberty(library)
elif action == 'shift_insertion':
    name, shift = sys.argv[4], float(sys.argv[5])
    library = liberty.parse(open(source).read(), source).find('library')[0]
    pin = liberty_pin(library, name)
    pin.simple['clock_insertion_mean'] = f'{float(pin.value("clock_insertion_mean")) + shift:.3f}'
    write_liberty(library)
else:
    sys.exit(f'views_bad: unknown action {action}')
print(f'BAD {target} written')

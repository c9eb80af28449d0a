#!/usr/bin/env python3
import argparse
import statistics
import sys
from concurrent.futures import ProcessPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument('reference', help='SPEF that the other is held to')
parser.add_argument('other')
parser.add_argument('--largest', type=int, default=20, help='rows of the table of largest differences')
parser.add_argument('--csv', help='per-net listing to write')
parser.add_argument('--total-within', type=float, help='fail if the totals differ by more than this, in percent')
parser.add_argument('--net-within', type=float, help='fail if a net differs by more than this, in fF')
arguments = parser.parse_args()


def fail(message):
    sys.exit(f'spef_compare: {message}')


# READING
# Per net: the *D_NET total, the grounded and the coupling part of its *CAP section, the number
# of resistors and their sum. Names go through the file's own name map, since the two writers
# number their nets differently.
def read(path):
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path, errors='replace') as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith('*'):
                words = line.split()
                keyword = words[0]
                if keyword == '*D_NET':
                    net = names.get(words[1], words[1]).replace('\\', '')
                    if net in nets:
                        fail(f'{path} line {number}: {net} given twice')
                    nets[net] = [float(words[2]) * scale, 0.0, 0.0, 0, 0.0]
                    section = None
                elif keyword in ('*CAP', '*RES', '*CONN'):
                    section = keyword
                elif keyword == '*END':
                    net = section = None
                elif keyword == '*C_UNIT':
                    units = {'PF': 1e3, 'FF': 1.0}
                    if words[2].upper() not in units:
                        fail(f'{path}: unknown unit {words[2]}')
                    scale = float(words[1]) * units[words[2].upper()]
                elif section is None and net is None and keyword[1:].isdigit() and len(words) == 2:
                    names[keyword] = words[1]
                continue
            if net is None or section is None:
                continue
            words = line.split()
            if section == '*CAP':
                if len(words) == 3:
                    nets[net][1] += float(words[2]) * scale
                elif len(words) == 4:
                    nets[net][2] += float(words[3]) * scale
                else:
                    fail(f'{path} line {number} cannot be read: {line.strip()}')
            elif section == '*RES':
                if len(words) != 4:
                    fail(f'{path} line {number} cannot be read: {line.strip()}')
                nets[net][3] += 1
                nets[net][4] += float(words[3])
    if scale is None or not nets:
        fail(f'{path} has no unit or no net')
    return nets


with ProcessPoolExecutor(2) as pool:
    reference, other = pool.map(read, [arguments.reference, arguments.other])

# SUMMARY
# Capacitance in fF, resistance in ohms.
common = sorted(set(reference) & set(other))
only_reference = sorted(set(reference) - set(other))
only_other = sorted(set(other) - set(reference))


def total(nets, names, column):
    return sum(nets[name][column] for name in names)


print(f'reference {arguments.reference}: {len(reference)} nets, {total(reference, reference, 0) / 1e3:.1f} pF')
print(f'other     {arguments.other}: {len(other)} nets, {total(other, other, 0) / 1e3:.1f} pF')
print(f'only in the reference: {len(only_reference)} nets, {total(reference, only_reference, 0):.1f} fF '
      f'({", ".join(only_reference[:4])})')
print(f'only in the other: {len(only_other)} nets, {total(other, only_other, 0):.1f} fF ({", ".join(only_other[:4])})')
print(f'{"over common nets":24} {"reference":>12} {"other":>12} {"difference":>12}')
for label, column, unit in (('total capacitance', 0, 'fF'), ('grounded capacitance', 1, 'fF'),
                            ('coupling capacitance', 2, 'fF'), ('resistors', 3, ''), ('resistance', 4, 'ohm')):
    a, b = total(reference, common, column), total(other, common, column)
    share = f' {100 * (b - a) / a:+.2f}%' if a else ''
    print(f'{label:24} {a:12.1f} {b:12.1f} {b - a:+12.1f}{share} {unit}')

differences = [(other[name][0] - reference[name][0], name) for name in common]
absolute = sorted(abs(d) for d, _ in differences)
ratios = sorted((other[n][0] / reference[n][0]) for n in common if reference[n][0] > 1.0)
print(f'net difference, fF: median {statistics.median(d for d, _ in differences):+.3f}, '
      f'95% within {absolute[int(0.95 * (len(absolute) - 1))]:.3f}, 99.9% within {absolute[int(0.999 * (len(absolute) - 1))]:.3f}, '
      f'largest {absolute[-1]:.3f}')
if ratios:
    print(f'other / reference over {len(ratios)} nets above 1 fF: median {statistics.median(ratios):.4f}, '
          f'5% {ratios[int(0.05 * (len(ratios) - 1))]:.4f}, 95% {ratios[int(0.95 * (len(ratios) - 1))]:.4f}')

# LARGEST DIFFERENCES
print(f'{"net":40} {"reference fF":>12} {"other fF":>10} {"diff fF":>9} {"ref ground":>10} {"oth ground":>10} '
      f'{"ref couple":>10} {"oth couple":>10} {"ref res":>8} {"oth res":>8}')
for difference, name in sorted(differences, key=lambda item: -abs(item[0]))[:arguments.largest]:
    a, b = reference[name], other[name]
    print(f'{name:40} {a[0]:12.3f} {b[0]:10.3f} {difference:+9.3f} {a[1]:10.3f} {b[1]:10.3f} {a[2]:10.3f} {b[2]:10.3f} '
          f'{a[3]:8d} {b[3]:8d}')

if arguments.csv:
    with open(arguments.csv, 'w') as out:
        out.write('net,reference_ff,other_ff,difference_ff,reference_ground_ff,other_ground_ff,'
                  'reference_coupling_ff,other_coupling_ff,reference_resistors,other_resistors,'
                  'reference_ohm,other_ohm\n')
        for name in common:
            a, b = reference[name], other[name]
            out.write(f'"{name}",{a[0]:.4f},{b[0]:.4f},{b[0] - a[0]:.4f},{a[1]:.4f},{b[1]:.4f},{a[2]:.4f},{b[2]:.4f},'
                      f'{a[3]},{b[3]},{a[4]:.2f},{b[4]:.2f}\n')

# BOUNDS
faults = []
if only_reference or only_other:
    faults.append(f'{len(only_reference)} nets only in the reference, {len(only_other)} only in the other')
if arguments.total_within is not None:
    a, b = total(reference, reference, 0), total(other, other, 0)
    if abs(b - a) > arguments.total_within / 100 * a:
        faults.append(f'totals differ by {100 * (b - a) / a:+.2f}%')
if arguments.net_within is not None and absolute[-1] > arguments.net_within:
    faults.append(f'a net differs by {absolute[-1]:.3f} fF')
if (arguments.total_within is not None or arguments.net_within is not None):
    print(f'SPEF {"AGREE" if not faults else "DIFFER"} {"; ".join(faults)}')
    sys.exit(1 if faults else 0)

#!/usr/bin/env python3
import re
import sys

# The abstract obstructs every layer from the implants to M9 over the whole die and gives the
# supply pins on M9 alone. The chip routes over the block on M8 and M9 and meets its grid there, so
# the obstructions are cut to M1 to M7 and the supply pins take the straps of both layers.
source, straps_path, target = sys.argv[1:4]
OBSTRUCTED = [f'M{n}' for n in range(1, 8)]


def fail(message):
    sys.exit(f'views_lef: {message}')


text = open(source).read()
size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
if not size or text.count('\nMACRO ') != 1:
    fail(f'{source} does not hold one macro with a size')
width, height = size.group(1), size.group(2)

straps = {}
uses = {}
for number, line in enumerate(open(straps_path), 1):
    words = line.split()
    if len(words) != 8 or words[0] != 'STRAP':
        fail(f'{straps_path} line {number} cannot be read: {line.strip()}')
    net, kind, layer = words[1:4]
    straps.setdefault(net, {}).setdefault(layer, []).append(words[4:8])
    uses[net] = 'POWER' if kind == 'POWER' else 'GROUND'
for net, layers in straps.items():
    if set(layers) != {'M8', 'M9'}:
        fail(f'{net} has straps on {sorted(layers)}, not on M8 and M9')
if sorted(uses.values()) != ['GROUND', 'POWER']:
    fail(f'supplies {uses} are not one power and one ground net')

lines = text.splitlines()
out = []
at = 0
supplies_written = set()
obstructions = 0
while at < len(lines):
    line = lines[at]
    pin = re.match(r'^  PIN (\S+)\s*$', line)
    if pin and pin.group(1) in straps:
        net = pin.group(1)
        end = lines.index(f'  END {net}', at)
        out += [f'  PIN {net}', '    DIRECTION INOUT ;', f'    USE {uses[net]} ;', '    PORT']
        for layer in ('M8', 'M9'):
            out.append(f'      LAYER {layer} ;')
            out += [f'        RECT  {" ".join(box)} ;' for box in straps[net][layer]]
        out += ['    END', f'  END {net}']
        supplies_written.add(net)
        at = end + 1
        continue
    if line.strip() == 'OBS':
        end = at + 1
        while lines[end].strip() != 'END':
            end += 1
        out.append('  OBS')
        for layer in OBSTRUCTED:
            out += [f'    LAYER {layer} ;', f'     RECT  0 0 {width} {height} ;']
        out.append('  END')
        obstructions += 1
        at = end + 1
        continue
    out.append(line)
    at += 1

if supplies_written != set(straps):
    fail(f'{source} has no PIN for {sorted(set(straps) - supplies_written)}')
if obstructions != 1:
    fail(f'{source} has {obstructions} OBS sections')
open(target, 'w').write('\n'.join(out) + '\n')
signals = sum(1 for line in out if re.match(r'^  PIN ', line)) - len(straps)
print(f'VIEWS {target}: {signals} signal pins, supplies {" ".join(sorted(straps))} on M8 and M9, '
      f'obstructions on M1 to M7')

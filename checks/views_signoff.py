#!/usr/bin/env python3
import argparse
import math
import statistics
import sys

BOUND = 2.0  # ps by which a view may be more optimistic than sign-off at a port


class Failure(Exception):
    pass


# SIGN-OFF FIGURES
# The timing listing of a sign-off corner gives the worst path into every endpoint: an input port is
# the startpoint of the paths that it sets, an output port the endpoint of its own. Slacks are in ns.
def signoff_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f'{path}: {error}')
    ports, slacks, references = {}, {}, {}
    for number, line in enumerate(lines, 1):
        words = line.split('\t')
        try:
            if words[0] == 'port':
                ports[words[1]] = words[2]
            elif words[0] == 'reference':
                references[words[1]] = (words[2], 1e3 * float(words[3]))
            elif words[0] == 'slack':
                bound, kind, value, endpoint, startpoint = words[1], words[2], float(words[4]), words[5], words[6]
                if (bound, kind) in (('max', 'setup'), ('min', 'hold')):
                    port, check = startpoint, kind
                elif (bound, kind) in (('max', 'output setup'), ('min', 'output hold')):
                    port, check = endpoint, kind.split()[1]
                else:
                    raise ValueError(kind)
                key = (port, check)
                slacks[key] = min(slacks.get(key, math.inf), 1e3 * value)
        except (IndexError, ValueError):
            raise Failure(f'{path} line {number} cannot be read: {line[:120]}')
    if not ports or not slacks or not references:
        raise Failure(f'{path} lists no ports, slacks or reference registers')
    found = {}
    for (port, check), value in slacks.items():
        if port in ports:
            found.setdefault(port, {})[check] = value
    return found, references, set(ports)


# CHIP-SIDE FIGURES
def chip_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f'{path}: {error}')
    found = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or words[0] != 'PORT':
            raise Failure(f'{path} line {number} cannot be read: {line}')
        found[words[1]] = {'side': words[2], 'setup': float(words[3]), 'hold': float(words[4])}
    if not found:
        raise Failure(f'{path} lists no port')
    return found


# COMPARISON
# A positive difference is a view more optimistic than sign-off. An input that sign-off lists for
# one check only starts no endpoint's worst path in the other, where other startpoints hide it. It
# is named among the hidden and not compared there, and so is an input that sign-off lists among its
# ports but whose paths no endpoint's worst path starts from, in either check.
def compare(chip, signoff, listed):
    rows, faults, hidden = [], [], []
    for port, figures in sorted(chip.items()):
        for check in ('setup', 'hold'):
            view = figures[check]
            if math.isinf(view):
                if check in signoff.get(port, {}):
                    faults.append(f'the views time no {check} at {port}, which sign-off times')
                continue
            if check not in signoff.get(port, {}):
                if figures['side'] == 'launch' and (signoff.get(port) or port in listed):
                    hidden.append(f'{port} {check}')
                else:
                    faults.append(f'sign-off gives no {check} slack for {port}')
                continue
            rows.append((port, figures['side'], check, view, signoff[port][check], view - signoff[port][check]))
    return rows, faults, hidden


def summary(rows):
    lines = []
    for side in ('launch', 'capture'):
        for check in ('setup', 'hold'):
            found = [row for row in rows if row[1] == side and row[2] == check]
            if not found:
                continue
            differences = [row[5] for row in found]
            worst = max(found, key=lambda row: row[5])
            lines.append(f'{"input" if side == "launch" else "output"} {check}: {len(found)} ports, median '
                         f'{statistics.median(differences):+.1f}, from {min(differences):+.1f} to {worst[5]:+.1f} ps '
                         f'({worst[0]})')
    return lines


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', action='append', default=[], metavar='CORNER=LISTING')
    parser.add_argument('--chip', action='append', default=[], metavar='CORNER=LISTING')
    parser.add_argument('--csv')
    arguments = parser.parse_args()
    listings = dict(item.split('=', 1) for item in arguments.signoff)
    table = []
    for item in arguments.chip:
        corner, path = item.split('=', 1)
        try:
            signoff, references, listed = signoff_slacks(listings[corner])
            rows, faults, hidden = compare(chip_slacks(path), signoff, listed)
        except (Failure, KeyError) as failure:
            sys.exit(f'views_signoff: {corner}: {failure}')
        print(f'{corner}: ' + '; '.join(summary(rows)) + (f'; hidden in sign-off: {", ".join(hidden)}' if hidden else ''))
        for fault in faults:
            print(f'{corner}: {fault}')
        table += [(corner, *row) for row in rows]
    if arguments.csv:
        with open(arguments.csv, 'w') as out:
            out.write('corner,port,side,check,view_ps,signoff_ps,difference_ps\n')
            for corner, port, side, check, view, signoff, difference in table:
                out.write(f'{corner},{port},{"input" if side == "launch" else "output"},{check},'
                          f'{view:.2f},{signoff:.2f},{difference:+.2f}\n')

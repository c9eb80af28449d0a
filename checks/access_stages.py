#!/usr/bin/env python3
import collections
import re
import sys

import netlist

LANES = 8
BANKS = 16
STAGES = 5
SCAN_PINS = {"SI", "SE"}
# Only the access pipeline may carry a path: the crossbar's stations, the bank stations and the
# bank macros. Control paths through frame control or the clusters would otherwise be shorter.
PIPELINE = re.compile(r"^(u_xbar\.|g_cluster\[\d\]\.u_cluster\.g_bank\[\d\]\.(u_station\.|u_bank\.u_macro$))")


def result(passed, text):
    print("CHECK access_stages %s %s" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def walk(design, directions, sources, forward):
    """Fewest register stages from the sources to every register, the sources not counted.

    A register or macro costs one stage and the gates between them none, so this is a
    0-1 breadth-first search over cells. Clock and scan pins carry no data.
    """
    stages = {}
    before = {}
    queue = collections.deque()
    for index in sources:
        stages[index] = 0
        queue.append((index, 0))
    while queue:
        index, depth = queue.popleft()
        if stages.get(index, depth) < depth:
            continue
        if forward:
            nets = [net for _, net in design.outputs(index, directions)]
            steps = [load for net in nets for load in design.loads.get(net, [])]
        else:
            nets = [net for pin, net in design.inputs(index, directions)
                    if pin.split("[")[0] not in netlist.CLOCK_PINS | SCAN_PINS]
            steps = [design.driver[net] for net in nets if net in design.driver]
        for following, pin in steps:
            if following is None:
                continue
            if forward and pin.split("[")[0] in netlist.CLOCK_PINS | SCAN_PINS:
                continue
            master = design.instances[following][0]
            if master.startswith("ICG"):
                continue
            cost = 1 if netlist.is_sequential(master) else 0
            if cost and not PIPELINE.match(design.instances[following][1]):
                continue
            if stages.get(following, 1 << 30) <= depth + cost:
                continue
            stages[following] = depth + cost
            before[following] = index
            if cost:
                queue.append((following, depth + cost))
            else:
                queue.appendleft((following, depth))
    return stages, before


def registers_on(design, before, index):
    """Names of the registers on the path found back to a source."""
    names = []
    while index in before:
        master, name, _ = design.instances[index]
        if netlist.is_sequential(master):
            names.append(name)
        index = before[index]
    names.append(design.instances[index][1])
    return names


def main(source):
    if not source:
        result(False, "no netlist named")
    try:
        design = netlist.Netlist(source)
        directions = netlist.pin_directions()
        design.connect(directions)
    except (OSError, ValueError) as error:
        result(False, "cannot read %s: %s" % (source, error))

    # MACROS OF THE TOKEN BANKS
    banks = {}
    for index, (master, name, _) in enumerate(design.instances):
        found = re.match(r"g_cluster\[(\d)\]\.u_cluster\.g_bank\[(\d)\]\.u_bank\.u_macro$", name)
        if found and master.startswith("fakeregfile"):
            banks[2 * int(found.group(1)) + int(found.group(2))] = index
    if sorted(banks) != list(range(BANKS)):
        result(False, "found token banks %s, not 0 to %d" % (sorted(banks), BANKS - 1))

    # STAGES PER LANE AND BANK
    misses = []
    counts = collections.Counter()
    for lane in range(LANES):
        prefix = "g_lane[%d].u_lane." % lane
        requests = [index for index, (master, name, _) in enumerate(design.instances)
                    if name.startswith(prefix + "req_") and netlist.is_sequential(master)]
        entries = [index for index, (master, name, _) in enumerate(design.instances)
                   if name.startswith(prefix + "entry_") and netlist.is_sequential(master)]
        if not requests or not entries:
            result(False, "lane %d has %d request registers and %d entry registers" % (lane, len(requests), len(entries)))
        ahead, ahead_path = walk(design, directions, requests, True)
        behind, behind_path = walk(design, directions, entries, False)
        for bank, macro in sorted(banks.items()):
            if macro not in ahead or macro not in behind:
                misses.append("lane %d bank %d: no path through the bank" % (lane, bank))
                continue
            total = ahead[macro] + behind[macro]
            counts[total] += 1
            if total != STAGES:
                path = list(reversed(registers_on(design, ahead_path, macro))) + registers_on(design, behind_path, macro)[1:]
                misses.append("lane %d bank %d: %d stages (%s)" % (lane, bank, total, " > ".join(path)))
            elif lane == 0 and bank in (0, BANKS - 1):
                path = list(reversed(registers_on(design, ahead_path, macro))) + registers_on(design, behind_path, macro)[1:]
                print("lane 0 bank %d: %s" % (bank, " > ".join(re.sub(r"\$.*", "", name) for name in path)))

    # RESULT
    for miss in misses[:10]:
        print(miss)
    summary = ", ".join("%d paths of %d stages" % (count, stages) for stages, count in sorted(counts.items()))
    result(not misses, "%s over %d lanes and %d banks (%s)" % (summary or "no paths", LANES, BANKS, source))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: access_stages.py NETLIST")
    main(sys.argv[1])

#!/usr/bin/env python3
import sys

import netlist
import scan_chains

WINDOW = 256                    # bits that must match to place a chain's delay


def result(passed, text):
    print("CHECK scan_shift %s %s" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def delay(entered, seen):
    """Cycles and inversion after which the chain shows what went in, or None."""
    flipped = entered.translate(str.maketrans("01", "10"))
    tail = seen[-WINDOW:]
    for inverts, source in ((0, entered), (1, flipped)):
        start = source.find(tail)
        if start < 0 or source.find(tail, start + 1) >= 0:
            continue
        cycles = len(seen) - WINDOW - start
        if cycles > 0 and seen[cycles:] == source[:len(seen) - cycles]:
            return cycles, inverts
    return None


def main(path, dump_path):
    if not path:
        result(False, "no netlist named")
    try:
        design = netlist.Netlist(path)
        design.connect(netlist.pin_directions())
        with open(dump_path) as dump:
            lines = [line.split() for line in dump if line.strip()]
    except (OSError, ValueError) as error:
        result(False, "cannot read: %s" % error)
    flops, chains, _, _ = scan_chains.trace(design)
    if len(lines) <= 2 * WINDOW or any(len(line) != 2 or len(line[0]) != 16 for line in lines):
        result(False, "%s holds %d lines, not a shift of 16 chains" % (dump_path, len(lines)))

    # DELAY OF EVERY CHAIN
    # Bit i of a dump word is the last character, so chain i reads character 15 - i.
    misses = []
    total = 0
    for number in range(scan_chains.CHAINS):
        entered = "".join(line[1][15 - number] for line in lines)
        seen = "".join(line[0][15 - number] for line in lines)
        found = delay(entered, seen)
        traced = chains[number]
        if found is None:
            misses.append("scan_out[%d] shows no delayed copy of scan_in[%d] (%d cycles, last bits %s)"
                          % (number, number, len(lines), seen[-16:]))
            continue
        cycles, inverts = found
        total += cycles
        if not traced or len(traced["flops"]) != cycles or traced["inverts"] != inverts:
            misses.append("chain %d shifts through %d cycles%s, the netlist traces %s" % (
                number, cycles, " inverted" if inverts else "",
                "%d flops%s" % (len(traced["flops"]), " inverted" if traced["inverts"] else "") if traced else "no chain"))
        print("chain %d: %d flops%s" % (number, cycles, ", inverted" if inverts else ""))
    if not misses and total != len(flops):
        misses.append("the chains shift through %d flops of the %d scan flops" % (total, len(flops)))

    # RESULT
    for miss in misses[:10]:
        print(miss)
    result(not misses, "%d of %d chains shift, %d of %d scan flops, %d cycles (%s)" % (
        scan_chains.CHAINS - sum(1 for miss in misses if "no delayed copy" in miss), scan_chains.CHAINS,
        total, len(flops), len(lines), path))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift.py NETLIST DUMP")
    main(sys.argv[1], sys.argv[2])

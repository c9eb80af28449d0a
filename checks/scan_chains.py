#!/usr/bin/env python3
import re
import sys

import netlist

CHAINS = 16
SPREAD = 4                      # largest length difference among the clk chains, in flops
# Synchronisers are the sync_cell instances (u_sync*), whose first register is stage1.
FIRST_STAGE = re.compile(r"(^|\.)u_sync\w*\.stage1(\[\d+\])?(\$|$)")
PASSING = re.compile(r"^(BUF|INV|HB)")


def result(passed, text):
    print("CHECK scan_chains %s %s" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def back(design, net, inversions=0):
    """Driver of a scan or clock net behind buffers and inverters: (index or None, pin, inversions)."""
    for _ in range(200):
        if net not in design.driver:
            return None, "undriven", inversions
        index, pin = design.driver[net]
        if index is None:
            return None, pin, inversions
        master, _, pins = design.instances[index]
        if PASSING.match(master) and "A" in pins:
            inversions += master.startswith("INV")
            net = pins["A"]
        elif master.startswith("ICG"):
            net = pins["CLK"]
        else:
            return index, pin, inversions
    return None, "a loop", inversions


def trace(design):
    """Every chain from scan_out back to scan_in, and the scan flops that none reaches."""
    flops = [index for index, (master, _, _) in enumerate(design.instances) if master.startswith("SDF")]
    chains = []
    seen = {}
    problems = []
    for number in range(CHAINS):
        port = "scan_out[%d]" % number
        if port not in design.port_nets:
            problems.append("no port %s" % port)
            chains.append(None)
            continue
        index, pin, inversions = back(design, design.port_nets[port][1])
        order = []
        while index is not None:
            master, name, pins = design.instances[index]
            if not master.startswith("SDF") or pin != "QN":
                problems.append("chain %d runs into %s pin %s of %s" % (number, master, pin, name))
                break
            if index in seen:
                problems.append("chain %d meets chain %d at %s" % (number, seen[index], name))
                break
            seen[index] = number
            order.append(index)
            index, pin, inversions = back(design, pins["SI"], inversions)
        if index is None and pin != "scan_in[%d]" % number:
            problems.append("chain %d starts at %s, not scan_in[%d]" % (number, pin, number))
        order.reverse()
        chains.append({"flops": order, "inverts": (len(order) + inversions) % 2, "inverters": inversions})
    orphans = [index for index in flops if index not in seen]
    return flops, chains, orphans, problems


def read_order(path):
    """Flop names of each chain in a chain listing (a 'chain N COUNT' line, then one name a line)."""
    order = {}
    number = None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and words[0] == "chain":
                number = int(words[1])
                order[number] = []
            elif len(words) == 1 and number is not None:
                order[number].append(words[0].replace("\\", ""))
    return order


def compare_order(design, chains, path, problems):
    """The listing must give every chain's flops in the order traced from scan_in."""
    try:
        order = read_order(path)
    except (OSError, ValueError) as error:
        problems.append("cannot read the chain listing %s: %s" % (path, error))
        return
    for number, chain in enumerate(chains):
        if not chain:
            continue
        traced = [design.instances[index][1] for index in chain["flops"]]
        listed = order.get(number)
        if listed != traced:
            where = next((k for k, (a, b) in enumerate(zip(traced, listed or [])) if a != b), min(len(traced), len(listed or [])))
            problems.append("chain %d: the listing gives %s flops and differs from the netlist at flop %d"
                            % (number, len(listed) if listed is not None else "no", where))


def clock_of(design, index):
    _, pin, _ = back(design, design.instances[index][2].get("CLK", ""))
    return pin


def main(path, listing):
    if not path:
        result(False, "no netlist named")
    try:
        design = netlist.Netlist(path)
        design.connect(netlist.pin_directions())
    except (OSError, ValueError) as error:
        result(False, "cannot read %s: %s" % (path, error))
    flops, chains, orphans, problems = trace(design)
    if not flops:
        result(False, "no scan flops in %s" % path)
    if listing:
        compare_order(design, chains, listing, problems)

    # ORPHANS
    for index in orphans[:5]:
        problems.append("scan flop %s is on no chain" % design.instances[index][1])
    if len(orphans) > 5:
        problems.append("%d more scan flops on no chain" % (len(orphans) - 5))

    # CLOCKS, LENGTHS AND ENDS
    lengths = {}
    configuration = []
    for number, chain in enumerate(chains):
        if not chain:
            continue
        clocks = {clock_of(design, index) for index in chain["flops"]}
        if clocks == {"cfg_clk"}:
            configuration.append(number)
        elif clocks == {"clk"}:
            lengths[number] = len(chain["flops"])
        else:
            problems.append("chain %d has flops on %s" % (number, ", ".join(sorted(clocks))))
        if chain["flops"] and FIRST_STAGE.search(design.instances[chain["flops"][-1]][1]):
            problems.append("chain %d ends on the synchroniser stage %s" % (number, design.instances[chain["flops"][-1]][1]))
    configuration_flops = sum(1 for index in flops if clock_of(design, index) == "cfg_clk")
    if len(configuration) != 1:
        problems.append("%d chains hold only cfg_clk flops, not 1" % len(configuration))
    elif len(chains[configuration[0]]["flops"]) != configuration_flops:
        problems.append("the cfg_clk chain has %d of the %d cfg_clk flops"
                        % (len(chains[configuration[0]]["flops"]), configuration_flops))
    if len(lengths) != CHAINS - 1:
        problems.append("%d clk chains, not %d" % (len(lengths), CHAINS - 1))
    elif max(lengths.values()) - min(lengths.values()) > SPREAD:
        problems.append("clk chains from %d to %d flops, more than %d apart"
                        % (min(lengths.values()), max(lengths.values()), SPREAD))

    # RESULT
    for problem in problems[:12]:
        print(problem)
    summary = "%d scan flops%s, clk chains of %s flops, cfg_clk chain %s of %d flops, %d flops on no chain" % (
        len(flops), ", in the order listed" if listing else "", "%d to %d" % (min(lengths.values()), max(lengths.values())) if lengths else "no",
        configuration[0] if len(configuration) == 1 else "missing", configuration_flops, len(orphans))
    result(not problems, "%s (%s)" % (summary, path))


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: scan_chains.py NETLIST [CHAIN_LISTING]")
    main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else "")

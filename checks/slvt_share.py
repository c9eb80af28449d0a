#!/usr/bin/env python3
import re
import sys

LIMIT = 35.0
# Tap, fill and decap cells carry no logic and would dilute the share, so they are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def result(passed, text):
    print("CHECK slvt_share %s %s" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def def_masters(path):
    masters = []
    inside = False
    declared = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)", line)
                if found:
                    inside, declared = True, int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                masters.append(found.group(2))
    if declared is None or len(masters) != declared:
        raise ValueError("COMPONENTS declares %s and lists %d" % (declared, len(masters)))
    return masters


def verilog_masters(path):
    with open(path) as source:
        return re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", source.read(), re.M)


def main(path):
    if not path:
        result(False, "no layout named")
    try:
        masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
    except (OSError, ValueError) as error:
        result(False, "cannot read %s: %s" % (path, error))
    cells = [master for master in masters if STANDARD.search(master) and not PHYSICAL.match(master)]
    if not cells:
        result(False, "no standard cells in %s" % path)
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    result(share <= LIMIT, "%.1f%% SLVT (%d of %d standard cells, limit %.0f%%) in %s"
           % (share, slvt, len(cells), LIMIT, path))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py DEF_OR_NETLIST")
    main(sys.argv[1])

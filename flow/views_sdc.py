#!/usr/bin/env python3
import re
import sys

# The model's arcs count from the clock ports, where the chip's own tree drives them, so the
# driving cells that the block's SDC puts on the clock ports come off. With --every, the data
# ports' driving cells come off too, for the measurement, whose tables take the slew at each port.
source, target = sys.argv[1], sys.argv[2]
every = '--every' in sys.argv[3:]
text = open(source).read()
clocks = set(re.findall(r"create_clock\b.*\[get_ports\s+\{?([\w\s]+?)\}?\]", text))
kept, dropped = [], {'clock': 0, 'data': 0}
for line in text.splitlines():
    found = re.match(r"\s*set_driving_cell\b.*\[get_ports\s+\{?([\w\s]+?)\}?\]\s*$", line)
    on_clocks = found and set(found.group(1).split()) <= clocks
    if on_clocks or (every and re.match(r"\s*set_driving_cell\b", line)):
        dropped['clock' if on_clocks else 'data'] += 1
        continue
    kept.append(line)
if not clocks or not dropped['clock'] or (every and not dropped['data']):
    sys.exit(f"{source}: no set_driving_cell to leave out on the clock ports {sorted(clocks)}")
open(target, "w").write("\n".join(kept) + "\n")
print(f"VIEWS {target}: {dropped['clock']} driving cell line(s) of the clocks and {dropped['data']} of the data ports left out")

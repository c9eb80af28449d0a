#!/usr/bin/env python3
"""Turns output ports of the top module of a flat netlist into plain wires."""
import re
import sys

top = sys.argv[1]
names = set(sys.argv[2:])
text = sys.stdin.read()
start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"no module {top}")
header_end = text.index(");", start.end())
header = text[start.end():header_end]
ports = [port.strip() for port in header.split(",")]
missing = names - {re.sub(r"^(input|output|inout)\s+(\[[^\]]*\]\s*)?", "", port).strip("\\ ") for port in ports}
if missing:
    sys.exit("ports not found: " + " ".join(sorted(missing)))
kept = [port for port in ports if re.sub(r"^(input|output|inout)\s+(\[[^\]]*\]\s*)?", "", port).strip("\\ ") not in names]
body = text[header_end:]
for name in names:
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", r"\1wire\2 " + name + ";", body, count=1, flags=re.M)
    if count == 0 and not re.search(r"output[^;]*\b" + re.escape(name) + r"\b", header):
        sys.exit(f"no output declaration of {name}")
sys.stdout.write(text[:start.end()] + "\n    " + ",\n    ".join(kept) + "\n" + body)

#!/usr/bin/env python3
import argparse
import re
import tomllib

# Each item is judged by one sign-off check, and a miss is covered only by that check's row.
COUNTS = {
    "unconstrained": "pomelo:constrained",
    "unmatched": "pomelo:sdc",
    "macros": "pomelo:macros",
    "supplies": "pomelo:grid",
    "unrouted": "pomelo:routing",
    "router_drc": "pomelo:routing",
}
SLACKS = {"setup_ns": "pomelo:slack", "hold_ns": "pomelo:slack"}
SCENES = ("slow", "fast")
NOTES = ("excepted_endpoints", "unread_inputs")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_log(path, problems):
    items = {}
    unread = []
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        problems.append("cannot read %s: %s" % (path, error))
        return items, unread
    for line in lines:
        if line.startswith("UNREAD "):
            unread.append(line.split(None, 1)[1].strip())
            continue
        if not line.startswith("GATE "):
            continue
        words = line.split()
        item = words[1] if len(words) > 1 else ""
        if item in COUNTS and words[2:] == ["missing"]:
            key, value, parsed = item, None, True
            problems.append("no usable report for %s" % item)
        elif item in COUNTS or item in NOTES:
            key, value = item, words[2:]
            parsed = len(value) == 1 and value[0].isdigit()
            value = int(value[0]) if parsed else None
        elif item in SLACKS:
            key, value = (item, words[2] if len(words) > 2 else ""), words[3:]
            parsed = key[1] in SCENES and len(value) == 1 and bool(NUMBER.match(value[0]) or value[0] == "none")
            if parsed and value[0] == "none":
                problems.append("no timed path for %s at %s" % key)
            value = float(value[0]) if parsed and value[0] != "none" else None
        elif item == "parasitics":
            key, value = item, " ".join(words[2:])
            parsed = bool(value)
        else:
            key, parsed = line, False
        if not parsed:
            problems.append("unparsed line '%s'" % line)
        elif key in items:
            problems.append("'%s' given twice" % line)
        else:
            items[key] = value
    return items, unread


def pending_rows(path, problems):
    try:
        with open(path) as listing:
            return {line.split()[0] for line in listing if line.strip()}
    except OSError as error:
        problems.append("cannot read %s: %s" % (path, error))
        return set()


def allowed_unread(path, problems):
    try:
        with open(path, "rb") as config:
            allows = tomllib.load(config).get("allow", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems.append("cannot read %s: %s" % (path, error))
        return []
    return [name for allow in allows if allow.get("what") == "unread_input" for name in allow.get("names", [])]


def on_list(port, names):
    return any(port == name or port.startswith(name + "[") for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", default="signoff/pomelo.toml")
    parser.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()

    problems = []
    if arguments.status:
        problems.append("layout script exited %d" % arguments.status)
    items, unread = read_log(arguments.log, problems)
    rows = pending_rows(arguments.pending, problems)
    allowed = allowed_unread(arguments.config, problems)

    # COMPLETENESS
    wanted = list(COUNTS) + list(NOTES) + ["parasitics"] + [(item, scene) for item in SLACKS for scene in SCENES]
    missing = [key if isinstance(key, str) else "%s %s" % key for key in wanted if key not in items]
    if missing:
        problems.append("no GATE line for %s" % ", ".join(missing))
    if "unread_inputs" in items and items["unread_inputs"] != len(unread):
        problems.append("%d unread inputs counted and %d listed" % (items["unread_inputs"], len(unread)))

    # MISSES BY SIGN-OFF ROW
    # An unread input port that the sign-off configuration does not allow is an unconstrained endpoint.
    strays = [port for port in unread if not on_list(port, allowed)]
    misses = {}
    for item, row in COUNTS.items():
        count = items.get(item) or 0
        if item == "unconstrained":
            count += len(strays)
        if count:
            misses.setdefault(row, []).append("%s %d" % (item, count))
    for item, row in SLACKS.items():
        for scene in SCENES:
            slack = items.get((item, scene))
            if slack is not None and slack < 0:
                misses.setdefault(row, []).append("%s %s %.4f" % (item, scene, slack))

    covered = ["%s (%s)" % (", ".join(texts), row) for row, texts in misses.items() if row in rows]
    uncovered = ["%s (%s not pending)" % (", ".join(texts), row) for row, texts in misses.items() if row not in rows]

    # RESULT
    found = ["%s %d" % (item, items[item]) for item in COUNTS if items.get(item) is not None]
    for item in SLACKS:
        figures = [items.get((item, scene)) for scene in SCENES]
        if any(figure is not None for figure in figures):
            figures = ["none" if figure is None else "%.4f" % figure for figure in figures]
            found.append("%s %s (%s)" % (item, "/".join(figures), "/".join(SCENES)))
    text = "%s; %d unread inputs, %d allowed; %d endpoints timed only by exceptions; parasitics %s" % (
        ", ".join(found) or "no figures", len(unread), len(unread) - len(strays), items.get("excepted_endpoints", 0),
        items.get("parasitics", "unknown"))
    if strays:
        text += "; unread inputs not allowed: %s" % " ".join(strays[:8])
    text += "; pending covers %s" % ("; ".join(covered) or "nothing")
    if uncovered:
        text = "not covered: %s; %s" % ("; ".join(uncovered), text)
    if problems:
        text = "%s; %s" % ("; ".join(problems), text)
    passed = not uncovered and not problems
    print("CHECK route_gate %s %s" % ("PASS" if passed else "FAIL", text))
    return 0 if passed else 1


if __name__ == "__main__":
    raise SystemExit(main())

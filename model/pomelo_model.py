import argparse
import pathlib
import sys
from collections import defaultdict
from dataclasses import dataclass, field

# SIZES
COST_MAX = 0xFFFF
BANKS = 16
ROWS = 64
PROBES = 8
WINDOW = 16
BINS = 16
STATES = 16384
LABELS = 256
SCORE_FRAMES = 64
INFINITE = 1 << 32

# REGISTERS
REG_START_STATE = 0x010
REG_HASH_SEED = 0x014
REG_LANE_BEAM = 0x018
REG_FRAME_BEAM = 0x01C
REG_LATTICE_BEAM = 0x020
REG_TOKEN_CAP = 0x024
REG_END = 0xFFF


@dataclass(frozen=True)
class Arc:
    destination: int
    graph_cost: int
    input_label: int
    output_label: int


@dataclass
class Settings:
    start_state: int = 0
    hash_seed: int = 0
    lane_beam: int = 0x0800
    frame_beam: int = 0x0200
    lattice_beam: int = 0x0100
    token_cap: int = 64
    cap_shift: int = 4

    def register_writes(self):
        return [
            (REG_START_STATE, self.start_state),
            (REG_HASH_SEED, self.hash_seed),
            (REG_LANE_BEAM, self.lane_beam),
            (REG_FRAME_BEAM, self.frame_beam),
            (REG_LATTICE_BEAM, self.lattice_beam),
            (REG_TOKEN_CAP, self.cap_shift << 16 | self.token_cap),
        ]


@dataclass
class Case:
    arcs: dict           # state -> list of Arc, in the order graph fetch sends them
    scores: list         # scores[frame][input label]
    settings: Settings
    last_frame: int


@dataclass(frozen=True)
class Link:
    frame: int           # frame of the destination token
    source: int
    destination: int
    label: int
    cost: int            # relative to the best of the source frame


@dataclass(frozen=True)
class SpilledLink:
    frame: int
    source: int
    destination: int
    label: int
    cost: int
    tot: int


@dataclass
class Frame:
    number: int
    offset: int = 0
    tokens: dict = field(default_factory=dict)     # state -> cost relative to the frame before
    emitted: dict = field(default_factory=dict)    # state -> cost relative to this frame's best
    links: list = field(default_factory=list)
    arcs_sent: int = 0
    cap_bin: int | None = None
    histogram: list = field(default_factory=lambda: [0] * BINS)


@dataclass
class Window:
    first: int
    last: int
    final: bool
    spilled: list = field(default_factory=list)
    backward: dict = field(default_factory=dict)   # frame -> {state: G}, finite values only


@dataclass
class Result:
    frames: list
    windows: list

    def spilled(self):
        return [link for window in self.windows for link in window.spilled]


# COSTS AND HASH
def saturate(value):
    return min(value, COST_MAX)


def slot_of(state, seed):
    x = (state ^ seed) & 0xFFFFF
    bank = (x ^ x >> 4 ^ x >> 8 ^ x >> 12 ^ x >> 16) & 0xF
    row = ((x >> 4) ^ (x >> 10) ^ (x >> 16 & 0xF) ^ (seed >> 20)) & 0x3F
    return bank, row


def token_bin(cost, shift):
    return min(cost >> shift, BINS - 1)


def cap_bin(histogram, best_cost, cap, shift):
    if cap == 0:
        return None
    running = 0
    for bin_number, count in enumerate(histogram):
        running += count
        if running > cap:
            return max(bin_number, token_bin(best_cost, shift) + 1)
    return None


# PROBING
# Rows held after linear probing. The set does not depend on the order of
# the inserts, and a subset of the states holds a subset of these rows.
def held_rows(rows):
    held = set()
    for row in rows:
        while row in held:
            row = (row + 1) % ROWS
        held.add(row)
    return held


# Most probes that each of the rows can need, in any order of arrival. A
# state needs the most when it comes last, since the rows held before it are
# then a superset of those held at any earlier time.
def probes_needed(rows):
    needed = []
    for index, row in enumerate(rows):
        held = held_rows(rows[:index] + rows[index + 1:])
        probes = 1
        while (row + probes - 1) % ROWS in held:
            probes += 1
        needed.append(probes)
    return needed


def worst_probes(states, seed):
    rows_of_bank = defaultdict(list)
    for state in set(states):
        bank, row = slot_of(state, seed)
        rows_of_bank[bank].append(row)
    return max((max(probes_needed(rows)) for rows in rows_of_bank.values()), default=0)


def slots_unique(states, seed):
    slots = [slot_of(state, seed) for state in set(states)]
    return len(slots) == len(set(slots))


# Probe 0 slot of every token of a frame. It is the token's slot when the
# frame's states have unique slots; otherwise the row depends on the order
# of arrival, and only states are compared.
def frame_slots(frame, seed):
    return {state: slot_of(state, seed) for state in frame.tokens}


# Inserts in one given order. Returns the slot of every state, the number of
# requests (first issue and re-issues) and the arcs dropped after eight probes.
def place(states_in_order, seed):
    table = {}
    slots = {}
    requests = 0
    dropped = 0
    for state in states_in_order:
        bank, row = slot_of(state, seed)
        for probe in range(PROBES):
            requests += 1
            key = (bank, (row + probe) % ROWS)
            if table.get(key, state) == state:
                table[key] = state
                slots[state] = key
                break
        else:
            dropped += 1
    return slots, requests, dropped


# FORWARD
def decode(case):
    settings = case.settings
    start = Frame(0)
    start.tokens[settings.start_state] = 0
    start.emitted[settings.start_state] = 0
    frames = [start]

    for number in range(1, case.last_frame + 1):
        previous = frames[-1]
        frame = Frame(number)
        scores = case.scores[number]

        # Inserts keep the lowest cost and add a link each, so the token set
        # and the link set are the same in any order of arrival.
        for source, source_cost in previous.emitted.items():
            for arc in case.arcs.get(source, ()):
                frame.arcs_sent += 1
                cost = saturate(source_cost + arc.graph_cost + scores[arc.input_label])
                if cost > settings.lane_beam:
                    continue
                frame.links.append(Link(number, source, arc.destination, arc.output_label, cost))
                old = frame.tokens.get(arc.destination)
                if old is None or cost < old:
                    frame.tokens[arc.destination] = cost
        if not frame.tokens:
            raise ValueError(f"frame {number} has no tokens")

        # Frame beam and cap judge the final token set only.
        frame.offset = min(frame.tokens.values())
        for cost in frame.tokens.values():
            frame.histogram[token_bin(cost, settings.cap_shift)] += 1
        frame.cap_bin = cap_bin(frame.histogram, frame.offset, settings.token_cap, settings.cap_shift)
        for state, cost in frame.tokens.items():
            if cost - frame.offset > settings.frame_beam:
                continue
            if frame.cap_bin is not None and token_bin(cost, settings.cap_shift) >= frame.cap_bin:
                continue
            frame.emitted[state] = cost - frame.offset
        frames.append(frame)
    return frames


# BACKWARD
def window_bounds(last_frame):
    bounds = []
    first = 1
    for end in range(WINDOW - 1, last_frame, WINDOW):
        bounds.append((first, end, False))
        first = end + 1
    bounds.append((first, last_frame, True))
    return bounds


def judge_window(frames, first, last, final, lattice_beam):
    window = Window(first, last, final)
    newest = frames[last]
    groups = group_links(newest)
    backward = {}
    for state in newest.emitted:
        if final:
            alpha = min(link.cost for link in groups[state])
            backward[state] = max(alpha - newest.offset, 0)
        else:
            backward[state] = 0

    for number in range(last, first - 1, -1):
        frame = frames[number]
        window.backward[number] = backward
        older = {}

        # Judgements and G updates commute (min), so the order of groups and
        # of the pipes does not matter.
        for destination, links in group_links(frame).items():
            if destination not in frame.emitted:
                continue
            score = backward.get(destination, INFINITE)
            if score == INFINITE:
                continue
            alpha = min(link.cost for link in links)
            for link in links:
                tot = link.cost - alpha + score
                if tot > lattice_beam:
                    continue
                window.spilled.append(SpilledLink(number, link.source, link.destination, link.label, link.cost, tot))
                if number > first:
                    older[link.source] = min(older.get(link.source, INFINITE), tot)
        backward = older
    return window


def group_links(frame):
    groups = defaultdict(list)
    for link in frame.links:
        groups[link.destination].append(link)
    return groups


def run(case):
    frames = decode(case)
    windows = [judge_window(frames, first, last, final, case.settings.lattice_beam)
               for first, last, final in window_bounds(case.last_frame)]
    return Result(frames, windows)


# CASE FILES
def token_lines(result):
    values = sorted(frame.number << 36 | state << 16 | cost
                    for frame in result.frames for state, cost in frame.emitted.items())
    return [f"{value:013X}" for value in values] + ["F" * 13]


def lattice_lines(result):
    values = sorted(link.frame << 82 | link.source << 62 | link.destination << 42 | link.label << 26
                    | link.cost << 11 | link.tot for link in result.spilled())
    return [f"{value:025X}" for value in values] + ["F" * 25]


def frame_lines(result, with_links=True):
    counts = defaultdict(int)
    if with_links:
        for link in result.spilled():
            counts[link.frame] += 1
    return [f"{frame.offset << 24 | len(frame.emitted) << 13 | counts[frame.number]:010X}"
            for frame in result.frames]


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(folder):
    folder = pathlib.Path(folder)
    settings = Settings()
    for word in read_hex(folder / "regs.hex"):
        address, data = word >> 32, word & 0xFFFFFFFF
        if address == REG_END:
            break
        if address == REG_START_STATE:
            settings.start_state = data & 0xFFFFF
        elif address == REG_HASH_SEED:
            settings.hash_seed = data & 0x3FFFFFF
        elif address == REG_LANE_BEAM:
            settings.lane_beam = data & 0x7FFF
        elif address == REG_FRAME_BEAM:
            settings.frame_beam = data & 0xFFFF
        elif address == REG_LATTICE_BEAM:
            settings.lattice_beam = data & 0x7FF
        elif address == REG_TOKEN_CAP:
            settings.token_cap = data & 0x7FF
            settings.cap_shift = data >> 16 & 0xF
    params = read_hex(folder / "params.hex")
    arc_words = read_hex(folder / "arcs.hex")
    arcs = {}
    for state, word in enumerate(read_hex(folder / "states.hex")):
        count, first = word >> 20, word & 0xFFFFF
        arcs[state] = [Arc(w >> 44, w >> 28 & 0xFFFF, w >> 16 & 0xFFF, w & 0xFFFF)
                       for w in arc_words[first:first + count]]
    score_words = read_hex(folder / "scores.hex")
    scores = [score_words[LABELS * frame:LABELS * (frame + 1)] for frame in range(SCORE_FRAMES)]
    return Case(arcs, scores, settings, params[0]), params


def check_case(folder):
    case, params = read_case(folder)
    result = run(case)
    compare_lattice = params[8] == 1
    expected = {
        "tokens.hex": token_lines(result),
        "frames.hex": frame_lines(result, compare_lattice),
    }
    if compare_lattice:
        expected["lattice.hex"] = lattice_lines(result)
    faults = []
    for name, lines in expected.items():
        stored = [f"{value:0{len(lines[0])}X}" for value in read_hex(pathlib.Path(folder) / name)]
        if stored != lines:
            faults.append(name)
    emitted = sum(len(frame.emitted) for frame in result.frames)
    if params[5] != emitted:
        faults.append("params.hex word 5")
    if compare_lattice and params[6] != len(result.spilled()):
        faults.append("params.hex word 6")
    if params[7] != len(result.windows):
        faults.append("params.hex word 7")
    return result, faults, compare_lattice


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        result, faults, compare_lattice = check_case(folder)
        tokens = sum(len(frame.emitted) for frame in result.frames)
        links = len(result.spilled()) if compare_lattice else "not compared"
        print(f"{folder.name}: frames {len(result.frames)}, tokens {tokens}, links {links}, "
              f"passes {len(result.windows)}, " + ("mismatch in " + ", ".join(faults) if faults else "matches"))
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

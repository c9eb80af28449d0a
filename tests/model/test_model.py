import importlib.util
import os
import pathlib

import pytest

# The model under test can be swapped for a patched copy with POMELO_MODEL.
MODEL_PATH = pathlib.Path(os.environ.get(
    "POMELO_MODEL", pathlib.Path(__file__).resolve().parents[2] / "model" / "pomelo_model.py"))
spec = importlib.util.spec_from_file_location("pomelo_model", MODEL_PATH)
model = importlib.util.module_from_spec(spec)
spec.loader.exec_module(model)

START = 1


def make_case(arcs, scores, last_frame, **settings):
    table = [[0] * model.LABELS for _ in range(model.SCORE_FRAMES)]
    for (frame, label), score in scores.items():
        table[frame][label] = score
    graph = {}
    for number, (source, destination, cost, label) in enumerate(arcs):
        graph.setdefault(source, []).append(model.Arc(destination, cost, label, 100 + number))
    return model.Case(graph, table, model.Settings(start_state=START, **settings), last_frame)


def lattice(result):
    return sorted((link.frame, link.source, link.destination, link.cost, link.tot) for link in result.spilled())


# FORWARD RULES
def test_costs_beams_and_offsets():
    arcs = [
        (START, 2, 10, 0),
        (START, 3, 30, 0),
        (START, 4, 65000, 0),     # saturates and is dropped
        (2, 5, 5, 1),
        (2, 5, 2, 1),             # lowers the cost of state 5
        (2, 6, 100, 1),
        (3, 5, 0, 1),             # state 3 is not emitted, so this arc is never sent
    ]
    case = make_case(arcs, {(1, 0): 7, (2, 1): 3}, 2,
                     lane_beam=200, frame_beam=15, lattice_beam=50, token_cap=0)
    result = model.run(case)

    assert [frame.offset for frame in result.frames] == [0, 17, 5]
    assert result.frames[1].tokens == {2: 17, 3: 37}
    assert [frame.emitted for frame in result.frames] == [{START: 0}, {2: 0}, {5: 0}]
    assert result.frames[2].tokens == {5: 5, 6: 103}
    assert result.frames[2].arcs_sent == 3

    # Final pass over frames 1 and 2: G(5) = 5 - 5, state 6 was not emitted
    assert [(window.first, window.last, window.final) for window in result.windows] == [(1, 2, True)]
    assert lattice(result) == [(1, START, 2, 17, 0), (2, 2, 5, 5, 0), (2, 2, 5, 8, 3)]


@pytest.mark.parametrize("cap, expected", [
    (3, [3, 5]),                          # bin 1 takes the running sum to 5
    (1, [3, 5]),                          # bin 0 alone exceeds, raised to bin 1
    (5, [3, 5, 18, 20, 21]),
    (6, [3, 5, 18, 20, 21, 40]),          # no sum exceeds 6
    (0, [3, 5, 18, 20, 21, 40]),
])
def test_token_cap(cap, expected):
    costs = [3, 5, 18, 20, 21, 40]        # bins 0, 0, 1, 1, 1, 2 at CAP_SHIFT 4
    arcs = [(START, 10 + index, cost, 0) for index, cost in enumerate(costs)]
    case = make_case(arcs, {}, 1, lane_beam=1000, frame_beam=1000, token_cap=cap, cap_shift=4)
    frame = model.run(case).frames[1]
    assert sorted(frame.tokens[state] for state in frame.emitted) == expected


def test_token_cap_in_bin_15():
    costs = [300, 305, 320, 340, 380, 500]
    arcs = [(START, 10 + index, cost, 0) for index, cost in enumerate(costs)]
    case = make_case(arcs, {}, 1, lane_beam=1000, frame_beam=1000, token_cap=3, cap_shift=4)
    frame = model.run(case).frames[1]
    assert frame.histogram[15] == 6 and frame.cap_bin == 16
    assert len(frame.emitted) == 6


# BACKWARD RULES
def test_group_judged_after_its_last_link():
    # Links of 50, 40 and 47 into T (47 newest), G(T) = 2, beam 8. A running
    # minimum would give the 47 link tot 2 and keep it; its tot is 9.
    target, sibling, joint = 2, 3, 4
    arcs = [
        (START, target, 50, 0),
        (START, target, 40, 0),
        (START, target, 47, 0),
        (START, sibling, 40, 0),
        (target, joint, 12, 0),
        (sibling, joint, 10, 0),
    ]
    case = make_case(arcs, {}, 2, lane_beam=1000, frame_beam=100, lattice_beam=8, token_cap=0)
    result = model.run(case)
    assert [frame.offset for frame in result.frames] == [0, 40, 10]
    assert result.windows[0].backward[1] == {target: 2, sibling: 0}
    assert lattice(result) == [
        (1, START, target, 40, 2),
        (1, START, sibling, 40, 0),
        (2, target, joint, 12, 2),
        (2, sibling, joint, 10, 0),
    ]


def test_lowest_update_of_one_source():
    # S feeds three tokens with tot 0, 6 and 4; G(S) must end at 0, or the
    # second link into S (5 above its best) would be pruned at beam 8.
    shared = 2
    arcs = [(START, shared, 0, 0), (START, shared, 5, 0),
            (shared, 10, 0, 0), (shared, 11, 6, 0), (shared, 12, 4, 0)]
    expected = [(1, START, shared, 0, 0), (1, START, shared, 5, 5),
                (2, shared, 10, 0, 0), (2, shared, 11, 6, 6), (2, shared, 12, 4, 4)]
    for order in (arcs, arcs[::-1]):
        case = make_case(order, {}, 2, lane_beam=1000, frame_beam=100, lattice_beam=8, token_cap=0)
        assert lattice(model.run(case)) == expected


def track_state(track, frame):
    return 100 * (track + 1) + frame


def two_tracks(last_frame):
    # Track A costs 10 a frame, track B 10 but 20 in frame 15, and in frame
    # 16 A costs 30 and B 10, so B's successor becomes best.
    arcs = []
    for track in (0, 1):
        arcs.append((START, track_state(track, 1), 0, track))
        arcs += [(track_state(track, frame), track_state(track, frame + 1), 0, track)
                 for frame in range(1, last_frame)]
    scores = {}
    for frame in range(1, last_frame + 1):
        scores[(frame, 0)] = 30 if frame == 16 else 10
        scores[(frame, 1)] = 20 if frame == 15 else 10
    return make_case(arcs, scores, last_frame, lane_beam=1000, frame_beam=13, lattice_beam=8, token_cap=0)


def test_window_end_keeps_history_of_a_late_token():
    result = model.run(two_tracks(16))
    assert [(window.first, window.last, window.final) for window in result.windows] == [
        (1, 15, False), (16, 16, True)]
    assert result.frames[15].emitted == {track_state(0, 15): 0, track_state(1, 15): 10}
    assert result.frames[16].emitted == {track_state(1, 16): 0, track_state(0, 16): 10}
    assert [frame.offset for frame in result.frames] == [0] + [10] * 15 + [20]

    expected = []
    for frame in range(1, 16):
        for track in (0, 1):
            source = START if frame == 1 else track_state(track, frame - 1)
            cost = 20 if (frame, track) == (15, 1) else 10
            expected.append((frame, source, track_state(track, frame), cost, 0))
    # Final pass: G(B16) = 20 - 20 = 0, G(A16) = 30 - 20 = 10 above the beam
    expected.append((16, track_state(1, 15), track_state(1, 16), 20, 0))
    assert lattice(result) == sorted(expected)


@pytest.mark.parametrize("last, bounds", [
    (40, [(1, 15, False), (16, 31, False), (32, 40, True)]),
    (31, [(1, 15, False), (16, 31, True)]),
    (15, [(1, 15, True)]),
    (16, [(1, 15, False), (16, 16, True)]),
    (5, [(1, 5, True)]),
])
def test_windows(last, bounds):
    assert model.window_bounds(last) == bounds


# HASH AND PROBES
def test_slot_hash():
    assert model.slot_of(0x12345, 0) == (1, 61)
    assert model.slot_of(0x02345, 0x2A02345) == (0, 0x2A)


def test_probes():
    seed = 0x0123456
    same_slot = [state for state in range(model.STATES) if model.slot_of(state, seed) == (3, 62)]
    assert len(same_slot) == 16
    assert model.worst_probes(same_slot[:8], seed) == 8
    assert model.worst_probes(same_slot[:9], seed) == 9
    slots, requests, dropped = model.place(same_slot[:9] + same_slot[:1], seed)
    assert slots[same_slot[7]] == (3, 5) and requests == 1 + 2 + 3 + 4 + 5 + 6 + 7 + 8 + 8 + 1
    assert dropped == 1

import argparse
import pathlib
import sys

# Each mutation is a list of (text, replacement) pairs, and each text must occur exactly once.
MUTATIONS = {
    # reset of walk_on, inflight, drop and walk_hold removed on one side
    "walk_reset_0": [("      if (rst) begin\n        walk_on[k] <= 1'b0;",
                      "      if (rst && (k != 0)) begin\n        walk_on[k] <= 1'b0;")],
    "walk_reset_1": [("      if (rst) begin\n        walk_on[k] <= 1'b0;",
                      "      if (rst && (k != 1)) begin\n        walk_on[k] <= 1'b0;")],
    # phase term of arrival held at 1 on one side
    "arrival_phase_0": [("!drop[k] && ((phase[k] == PHASE_COLLECT) || (phase[k] == PHASE_DEAD));",
                         "!drop[k] && ((phase[k] == PHASE_COLLECT) || (phase[k] == PHASE_DEAD) || (k == 0));")],
    "arrival_phase_1": [("!drop[k] && ((phase[k] == PHASE_COLLECT) || (phase[k] == PHASE_DEAD));",
                         "!drop[k] && ((phase[k] == PHASE_COLLECT) || (phase[k] == PHASE_DEAD) || (k == 1));")],
    # drop term of arrival held at 1 on side 0, which is not equivalent
    "arrival_drop_0": [("inflight[k] && !drop[k] && ((phase[k]",
                        "inflight[k] && (!drop[k] || (k == 0)) && ((phase[k]")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()
    text = arguments.source.read_text()
    for old, new in [("module backward_pipe\n", "module backward_pipe_mutant\n")] + MUTATIONS[arguments.mutation]:
        count = text.count(old)
        if count != 1:
            print(f"mutate: {old.strip()!r} occurs {count} times in {arguments.source}", file=sys.stderr)
            return 1
        text = text.replace(old, new)
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

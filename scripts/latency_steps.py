#!/usr/bin/env python3
"""Split the latency of each measured crossing into the steps of the specification's latency budget."""
import argparse
import collections
import sys

WINDOW = 250


def read_events(path):
    starts, inputs, out_last = [], [], {}
    frame_end = collections.defaultdict(lambda: collections.defaultdict(list))
    issue = collections.defaultdict(lambda: collections.defaultdict(list))
    push = collections.defaultdict(lambda: collections.defaultdict(list))
    urgent = 0
    passed = False
    with open(path) as log:
        for line in log:
            if line.strip() == "BENCH PASS":
                passed = True
            if not line.startswith("PROBE "):
                continue
            field = line.split()
            cycle = int(field[1])
            kind = field[2]
            if kind == "start":
                starts.append(cycle)
            elif kind == "input":
                inputs.append(cycle)
            elif kind == "out_last":
                out_last.setdefault(int(field[3]), cycle)
            elif kind == "lane":
                lane, event = int(field[3]), field[4]
                if event == "urgent":
                    urgent += 1
                    continue
                target = {"frame_end": frame_end, "issue": issue, "push": push}.get(event)
                if target is None:
                    sys.exit(f"latency_steps: unknown event in {line.strip()}")
                target[int(field[5])][lane].append(cycle)
            else:
                sys.exit(f"latency_steps: unknown event in {line.strip()}")
    if not passed:
        sys.exit(f"latency_steps: {path} does not end in BENCH PASS")
    return starts, inputs, out_last, frame_end, issue, push, urgent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--above", type=int, default=100, help="report crossings with more latency than this")
    args = parser.parse_args()
    starts, inputs, out_last, frame_end, issue, push, urgent = read_events(args.log)
    if not starts:
        sys.exit("latency_steps: no frame in the log; was the bench built with LATENCY_PROBE?")

    # Frame i is crossing i + 1 and tag i mod 8: the run has no bx_bc0 and no refused frame.
    rows = []
    for i in range(len(starts) - 1):
        first, following = starts[i], starts[i + 1]
        own = [c for c in inputs if first <= c < following]
        if not own or i + 1 not in out_last:
            continue
        latency = out_last[i + 1] - max(own)
        if latency <= args.above:
            continue
        tag = (i + 1) % 8
        worst = None
        for lane in issue[tag]:
            def last(events):
                return max([c for c in events if following < c < following + WINDOW], default=None)
            ends = [c for c in frame_end[tag][lane] if following < c < following + WINDOW]
            if not ends:
                continue
            issued, pushed = last(issue[tag][lane]), last(push[tag][lane])
            if issued is None or pushed is None:
                continue
            entry = (pushed, lane, ends[0] - 1, issued)
            worst = max(worst, entry) if worst else entry
        if worst is None:
            sys.exit(f"latency_steps: crossing {i + 2} has no lane events")
        pushed, lane, lane_end, issued = worst
        frame_last = following + 34
        rows.append((i + 1, latency, frame_last - max(own), lane_end - frame_last, issued - lane_end,
                     pushed - issued, out_last[i + 1] - pushed, lane))
    if not rows:
        sys.exit(f"latency_steps: no crossing above {args.above} cycles")
    print("crossing latency to_frame_end into_lane to_last_issue lane_pipeline to_out_last lane")
    for row in rows:
        print(*row)
    print(f"cycles with a queue past its drain deadline: {urgent}")


if __name__ == "__main__":
    main()

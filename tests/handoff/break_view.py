#!/usr/bin/env python3
"""Writes a copy of a hand-off view with one pin moved or one timing check changed."""

import argparse
import re
import sys


def move_pin(text, pin, distance):
    block = re.search(rf"^(\s*PIN {re.escape(pin)}\n)(.*?)(^\s*END {re.escape(pin)}\s*$)", text, re.S | re.M)
    if not block:
        sys.exit(f"break_view: no pin {pin}")

    def shift(match):
        left, bottom, right, top = (float(value) for value in match.group(1, 2, 3, 4))
        return f"RECT {left:.3f} {bottom + distance:.3f} {right:.3f} {top + distance:.3f} ;"

    body, count = re.subn(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", shift, block.group(2))
    if count == 0:
        sys.exit(f"break_view: pin {pin} has no rectangle")
    return text[:block.start(2)] + body + text[block.end(2):]


def change_check(text, pin, kind, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"break_view: no pin {pin}")
    kind_at = text.find(f"timing_type : {kind};", start)
    next_pin = text.find("pin(", start + 1)
    if kind_at < 0 or (0 <= next_pin < kind_at):
        sys.exit(f"break_view: pin {pin} has no {kind} check")
    end = text.find("timing()", kind_at)
    end = next_pin if end < 0 or (0 <= next_pin < end) else end
    grow = lambda match: f"{float(match.group(0)) + delta:g}"
    region = re.sub(r"values\(([^)]*)\)", lambda match: re.sub(r"-?\d+(?:\.\d+)?", grow, match.group(0)),
                    text[kind_at + len(kind) + 15:end])
    return text[:kind_at + len(kind) + 15] + region + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--move-pin", help="LEF pin whose shapes move north by --distance um")
    parser.add_argument("--distance", type=float, default=0.5)
    parser.add_argument("--change-check", help="Liberty pin whose check of --kind grows by --delta ps")
    parser.add_argument("--kind", default="setup_rising")
    parser.add_argument("--delta", type=float, default=10.0)
    args = parser.parse_args()

    with open(args.input) as stream:
        text = stream.read()
    if args.move_pin:
        text = move_pin(text, args.move_pin, args.distance)
    elif args.change_check:
        text = change_check(text, args.change_check, args.kind, args.delta)
    else:
        sys.exit("break_view: name --move-pin or --change-check")
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()

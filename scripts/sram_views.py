#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"\\/]+|/)
''', re.VERBOSE | re.DOTALL)

POWER_GROUP = "internal_power"


class LibertyError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {path}: {error}")


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: unreadable text")
        if match.lastgroup in ("string", "punct", "word"):
            found.append((match.group(), match.start(), match.end()))
        position = match.end()
    return found


def power_groups(found, path):
    groups = []
    depth = 0
    index = 0
    while index < len(found):
        value = found[index][0]
        if value == "{":
            depth += 1
        elif value == "}":
            depth -= 1
            if depth < 0:
                raise LibertyError(f"{path}: a closing brace without its group")
        elif value == POWER_GROUP and index + 1 < len(found) and found[index + 1][0] == "(":
            close = index + 1
            while close < len(found) and found[close][0] != ")":
                close += 1
            if close + 1 >= len(found) or found[close + 1][0] != "{":
                raise LibertyError(f"{path}: {POWER_GROUP} without a group body")
            level = 0
            end = close + 1
            while end < len(found):
                if found[end][0] == "{":
                    level += 1
                elif found[end][0] == "}":
                    level -= 1
                    if level == 0:
                        break
                end += 1
            if level != 0:
                raise LibertyError(f"{path}: {POWER_GROUP} group not closed")
            groups.append((index, end))
            index = end + 1
            continue
        index += 1
    if depth != 0:
        raise LibertyError(f"{path}: {depth} groups not closed")
    return groups


def without_power(found, groups):
    kept = []
    start = 0
    for first, last in groups:
        kept.extend(value for value, _, _ in found[start:first])
        start = last + 1
    kept.extend(value for value, _, _ in found[start:])
    return kept


def stripped_text(text, found, groups):
    # Each group goes with the indent before it and the line end after it.
    pieces = []
    start = 0
    for first, last in groups:
        begin = found[first][1]
        line_start = text.rfind("\n", 0, begin) + 1
        if text[line_start:begin].strip() == "":
            begin = line_start
        end = found[last][2]
        line_end = text.find("\n", end)
        if line_end != -1 and text[end:line_end].strip() == "":
            end = line_end + 1
        pieces.append(text[start:begin])
        start = end
    pieces.append(text[start:])
    return "".join(pieces)


def compare(source_path, view_path):
    # Tokens are compared, so that layout and comments of the written view do not count.
    problems = []
    source = tokens(read_text(source_path), source_path)
    view = tokens(read_text(view_path), view_path)
    source_groups = power_groups(source, source_path)
    view_groups = power_groups(view, view_path)
    if not source_groups:
        problems.append(f"{source_path}: no {POWER_GROUP} group to remove")
    if view_groups:
        problems.append(f"{view_path}: still holds {len(view_groups)} {POWER_GROUP} groups")
    expected = without_power(source, source_groups)
    written = without_power(view, view_groups)
    if expected != written:
        index = next((i for i, pair in enumerate(zip(expected, written)) if pair[0] != pair[1]),
                     min(len(expected), len(written)))
        near = " ".join(expected[max(0, index - 6):index + 6])
        problems.append(f"{view_path}: differs from the source outside the power groups at token {index} "
                        f"({len(written)} tokens against {len(expected)}), where the source reads: {near}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Copies an SRAM's Liberty view without its internal power.")
    parser.add_argument("--input", required=True, help="the kit's Liberty view")
    parser.add_argument("--output", required=True, help="the view to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="compare an existing view, write nothing")
    args = parser.parse_args()

    try:
        if not args.check:
            text = read_text(args.input)
            found = tokens(text, args.input)
            groups = power_groups(found, args.input)
            if not groups:
                print(f"sram_views: {args.input}: no {POWER_GROUP} group to remove", file=sys.stderr)
                return 1
            header = (f"/* Written by scripts/sram_views.py from {os.path.basename(args.input)}: "
                      f"{len(groups)} {POWER_GROUP} groups removed, the rest as in the source. */\n")
            os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
            partial = args.output + ".part"
            with open(partial, "w") as handle:
                handle.write(header + stripped_text(text, found, groups))
            os.replace(partial, args.output)
            print(f"sram_views: {args.output}: {len(groups)} {POWER_GROUP} groups removed")

        problems = compare(args.input, args.output)
    except LibertyError as error:
        print(f"sram_views: {error}", file=sys.stderr)
        return 2

    for problem in problems:
        print(f"sram_views: {problem}", file=sys.stderr)
    if problems:
        if not args.check:
            os.replace(args.output, args.output + ".rejected")
        return 1
    print(f"sram_views: {args.output}: same as {os.path.basename(args.input)} outside the power groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())

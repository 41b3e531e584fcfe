#!/usr/bin/env python3
"""Holds the share of SLVT standard cells in a flat netlist to a limit."""

import argparse
import os
import re
import sys

MACROS = {"fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)

# An escaped name runs to the next white space and may hold a semicolon.
PART = re.compile(r"\\\S*|/\*.*?\*/|//[^\n]*|;|[^;\\/]+|/", re.S)


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    with open(path, errors="replace") as stream:
        return stream.read()


def statements(text):
    parts = []
    start = None
    line = 1
    for match in PART.finditer(text):
        part = match.group(0)
        if part == ";":
            yield start or line, "".join(parts).strip()
            parts, start = [], None
        elif part.startswith(("//", "/*")):
            parts.append(" ")
        else:
            if start is None and part.strip():
                start = line + part[:len(part) - len(part.lstrip())].count("\n")
            parts.append(part)
        line += part.count("\n")
    yield start or line, "".join(parts).strip()


def shorten(statement):
    return " ".join(statement.split())[:80]


def count_cells(path):
    text = read_text(path)
    modules = []
    ends = 0
    flavours = dict.fromkeys(FLAVOURS, 0)
    macros = 0
    for line, statement in statements(text):
        while statement.split(maxsplit=1)[:1] == ["endmodule"]:
            ends += 1
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(maxsplit=1)[0]
        if keyword == "module":
            modules.append(statement.split()[1].split("(")[0] if len(statement.split()) > 1 else "")
            continue
        if keyword in DECLARATIONS:
            continue
        if len(modules) != ends + 1:
            raise Unreadable(f"{path}:{line}: statement outside a module: {shorten(statement)}")
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}:{line}: unparsed statement: {shorten(statement)}")
        master = match.group(1)
        if master in MACROS:
            macros += 1
            continue
        cell = STANDARD_CELL.match(master)
        if not cell:
            raise Unreadable(f"{path}:{line}: {master} is neither a standard cell nor a macro")
        flavours[cell.group(1)] += 1

    if len(modules) != 1 or ends != 1:
        raise Unreadable(f"{path}: {len(modules)} modules and {ends} endmodule, a flat netlist has one of each")
    if sum(flavours.values()) == 0:
        raise Unreadable(f"{path}: no standard cells")
    return modules[0], flavours, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent of standard cells")
    arguments = parser.parse_args()

    try:
        module, flavours, macros = count_cells(arguments.netlist)
    except Unreadable as problem:
        print(f"FAIL {problem}")
        return 2

    total = sum(flavours.values())
    share = 100 * flavours["SL"] / total
    counts = ", ".join(f"{name} {flavours[flavour]}" for flavour, name in FLAVOURS.items())
    print(f"{arguments.netlist}: module {module}, {total} standard cells ({counts}), {macros} macros not counted")
    passed = share <= arguments.limit
    print(("PASS " if passed else "FAIL ") + f"SLVT cells {share:.2f}% of standard cells, at most {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def chain_flops(path, chain):
    flops = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if int(fields[0]) == chain:
                flops.append(fields[1])
    return flops


# The chain file keeps the database's escapes of brackets; the netlist escapes the whole name instead.
def netlist_name(name):
    name = name.replace("\\", "")
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def scan_input(lines, name):
    header = re.compile(r"^\s*\w+\s+" + re.escape(netlist_name(name)) + r"\s*\(")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        sys.exit(f"instance {name} found {len(starts)} times in the netlist")
    index = starts[0]
    while True:
        match = re.search(r"\.SI\(([^)]*)\)", lines[index])
        if match:
            return index, match
        if ");" in lines[index] or index + 1 == len(lines):
            sys.exit(f"instance {name} has no SI pin")
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop, counted from 0, whose predecessor goes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    flops = chain_flops(arguments.scan_chains, arguments.chain)
    if not 1 <= arguments.position < len(flops):
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops, no position {arguments.position} behind a first")
    with open(arguments.netlist) as stream:
        lines = stream.readlines()

    bypassed = flops[arguments.position - 1]
    kept = flops[arguments.position]
    _, bypassed_input = scan_input(lines, bypassed)
    index, kept_input = scan_input(lines, kept)
    line = lines[index]
    lines[index] = line[:kept_input.start(1)] + bypassed_input.group(1) + line[kept_input.end(1):]

    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    print(f"chain {arguments.chain}: {kept} takes its scan input from {bypassed_input.group(1).strip()}, "
          f"the scan input of {bypassed}, which it bypasses")


main()

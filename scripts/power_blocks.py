#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import power_virus as virus

# Register names by block, first match taken
BLOCKS = (
    (r"^(clkbuf|sram_clock_buffer)|clock_gate", "clock tree"),
    (r"^g_lane\[\d\]\.u_lane\.u_solve\.u_(time|beta)_divide|^g_lane\[\d\]\.u_lane\.u_solve\.divisor", "dividers"),
    (r"^g_lane\[\d\]\.u_lane\.u_solve", "solver, less the dividers"),
    (r"^g_lane\[\d\]\.u_lane\.u_accum", "accumulators"),
    (r"^g_lane\[\d\]\.u_lane\.g_queue", "stub queues"),
    (r"^g_lane\[\d\]\.u_lane\.u_(header_queue|headers)", "header queues and headers"),
    (r"^g_lane\[\d\]\.u_lane\.u_reader", "reader"),
    (r"^g_lane\[\d\]\.u_lane\.u_results", "result queues"),
    (r"^g_lane\[\d\]\.u_lane\.u_(bank|stub_intake)", "banks and intake"),
    (r"^g_lane\[\d\]\.u_lane\.", "lanes, other"),
    (r"^u_(input|calib|distrib)", "input, calibration and distribution"),
    (r"^u_(rob|output)", "ROB and output"),
    (r"^u_(regs|ahb|bridge)", "registers and AHB"),
    (r"^u_mbist", "MBIST"),
)
OTHER = "ports and other"


class BlockError(Exception):
    pass


def block_of(name):
    for pattern, block in BLOCKS:
        if re.search(pattern, name):
            return block
    return None


def read_connections(path, cells):
    """Output nets of every instance, and the instances that read each net."""
    outputs = {}
    readers = collections.defaultdict(list)
    for match in virus.INSTANCE.finditer(Path(path).read_text()):
        kind, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        cell = cells.get(kind)
        if cell is None:
            continue
        outputs[name] = []
        for connection in virus.CONNECTION.finditer(body):
            pin, nets = connection.group(1), virus.split_nets(connection.group(2))
            direction = cell.pins.get(pin, [None])[0]
            for net in nets:
                if direction == "output":
                    outputs[name].append(net)
                elif direction == "input":
                    readers[net].append(name)
    if not outputs:
        raise BlockError(f"{path}: no instance found")
    return outputs, readers


def owners(outputs, readers):
    """Block of every instance: its own for a named one, else that of the nearest named instance it feeds.

    Gates and buffers have no names of their own, so each goes to the block that it feeds, level by
    level, the most frequent block at the first level that reaches any."""
    owner = {name: block_of(name) for name in outputs}
    owner = {name: block for name, block in owner.items() if block is not None}
    found = {}
    for name in outputs:
        if name in owner:
            found[name] = owner[name]
            continue
        frontier, seen = [name], {name}
        found[name] = OTHER
        while frontier:
            blocks = collections.Counter()
            following = []
            for instance in frontier:
                for net in outputs.get(instance, []):
                    for reader in readers.get(net, []):
                        if reader in owner:
                            blocks[owner[reader]] += 1
                        elif reader not in seen:
                            seen.add(reader)
                            following.append(reader)
            if blocks:
                found[name] = blocks.most_common(1)[0][0]
                break
            frontier = following
    return found


def block_power(folder, found):
    """Standard-cell power in mW by block from a power run's instance table."""
    table = Path(folder) / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise BlockError(str(error))
    powers = collections.Counter()
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1].startswith("fake"):
            continue
        powers[found.get(fields[0], OTHER)] += float(fields[5]) * 1e3
    return powers


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by block from power runs' instance tables.")
    parser.add_argument("--netlist", required=True, help="routed netlist that the power runs measured")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("runs", nargs="+", help="power run folders, the first the reference")
    args = parser.parse_args()

    try:
        cells = {}
        for path in virus.liberty_files(Path(args.liberty_dir), virus.MACRO_DATA):
            virus.read_liberty(path, cells)
        found = owners(*read_connections(args.netlist, cells))
        tables = [block_power(folder, found) for folder in args.runs]
    except (BlockError, virus.VirusError, OSError) as error:
        print(f"power_blocks: {error}", file=sys.stderr)
        return 1

    names = [Path(folder).name for folder in args.runs]
    print(f"{'block':38s}" + "".join(f"{name[-12:]:>13s}" for name in names))
    blocks = sorted(set().union(*tables), key=lambda block: -tables[0][block])
    for block in blocks + ["total"]:
        values = [sum(table.values()) if block == "total" else table[block] for table in tables]
        print(f"{block:38s}" + "".join(f"{value:13.3f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())

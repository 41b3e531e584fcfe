#!/usr/bin/env python3
"""Holds a placed design and the flow settings to the floorplan targets."""

import argparse
import glob
import math
import os
import re
import sys

MACROS = {"fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64"}
EDGE_GAP = 14.0
PIN_CHANNEL = 5.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SLACK = 0.002
SLVT_SHARE = 28.0


class Unreadable(Exception):
    pass


def read_text(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    with open(path) as stream:
        return stream.read()


def make_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("CORE_TARGET_UTILIZATION", "CORE_ASPECT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            raise Unreadable(f"{path} sets no {name}")
    return settings


def cell_sizes():
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef_folder, "*.lef")):
        text = read_text(path)
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable(f"no cell sizes in {lef_folder}")
    return sizes


def netlist_area(path, sizes):
    cell_area = macro_area = 0.0
    count = 0
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w\S*)\s*\(", read_text(path), re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in sizes:
            raise Unreadable(f"{path}: no size for cell {master}")
        width, height = sizes[master]
        if master in MACROS:
            macro_area += width * height
        else:
            cell_area += width * height
        count += 1
    if count == 0:
        raise Unreadable(f"{path}: no cells")
    return cell_area, macro_area


def parse_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and rows and components and pins):
        raise Unreadable(f"{path}: units, die area, rows, components or pins missing")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    left = min(int(row[0]) for row in rows) / scale
    bottom = min(int(row[1]) for row in rows) / scale
    right = max(int(row[0]) + int(row[3]) * int(row[5]) for row in rows) / scale
    top = max(int(row[1]) + int(row[4]) * int(row[6]) for row in rows) / scale
    row_height = min(int(row[6]) for row in rows if int(row[4]) > 1) / scale if any(int(row[4]) > 1 for row in rows) else None
    if row_height is None:
        heights = sorted({int(row[1]) for row in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) / scale
    design["core"] = [left, bottom, right, top + row_height]

    design["components"] = []
    for entry in components.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        design["components"].append((name.replace("\\", ""), master, location))

    design["pins"] = []
    for entry in pins.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = re.match(r"- (\S+)", entry).group(1).replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            raise Unreadable(f"{path}: pin {name} has no direction, layer or place")
        design["pins"].append((name, direction.group(1), layer.group(1),
                               int(place.group(1)) / scale, int(place.group(2)) / scale))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise Unreadable(f"{path}: no nets")
    design["nets"] = {}
    design["net_layers"] = set()
    for entry in nets.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                       for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])]
        design["nets"][match.group(1).replace("\\", "")] = connections
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2)))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def port_side(name, direction):
    if re.match(r"(h[a-z]+|scan_\w+|test_mode)(\[\d+\])?$", name):
        return "north"
    return "east" if direction == "OUTPUT" else "west"


def pin_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_outline(report, design, settings, netlist):
    cell_area, macro_area = netlist_area(netlist, cell_sizes())
    left, bottom, right, top = design["core"]
    width, height = right - left, top - bottom
    target = 100 * float(settings["CORE_TARGET_UTILIZATION"])
    utilization = 100 * (cell_area + macro_area) / (width * height)
    report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"utilization {utilization:.2f}% (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
                f"core {width:.3f} x {height:.3f} um), target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    aspect = float(settings["CORE_ASPECT"])
    report.item(abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                f"aspect {width / height:.3f}:1, west and east the short edges, target {aspect}:1")


def check_threshold_mix(report, design):
    flavours = {}
    for name, master, location in design["components"]:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match and not master.startswith("TAPCELL"):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    total = sum(flavours.values())
    if total == 0:
        raise Unreadable("no standard cells among the components")
    share = 100 * flavours.get("SL", 0) / total
    report.item(share <= SLVT_SHARE, f"SLVT cells {share:.1f}% of {total}, at most {SLVT_SHARE:.0f}%")


def check_pins(report, design, pin_order):
    misplaced = []
    for name, direction, layer, x, y in design["pins"]:
        edge = pin_edge(x, y, design["die"])
        if edge != port_side(name, direction):
            misplaced.append(f"{name} on {edge}")
    report.item(bool(design["pins"]) and not misplaced,
                f"{len(design['pins'])} pins on their edges" + (f"; misplaced: {', '.join(misplaced[:8])}" if misplaced else ""))
    south = [pin[0] for pin in design["pins"] if pin_edge(pin[3], pin[4], design["die"]) == "south"]
    report.item(not south, "no pin on the south edge" + (f"; found {', '.join(south[:8])}" if south else ""))
    if pin_order:
        listed = {}
        for line in read_text(pin_order).splitlines():
            fields = line.split()
            if len(fields) != 5:
                raise Unreadable(f"{pin_order}: unparsed line {line}")
            listed[fields[2]] = (float(fields[3]), float(fields[4]))
        moved = [pin[0] for pin in design["pins"]
                 if pin[0] not in listed or math.dist(listed[pin[0]], (pin[3], pin[4])) > 0.5]
        report.item(not moved, f"pins where the saved pin order puts them" + (f"; differ: {', '.join(moved[:8])}" if moved else ""))


def check_macros(report, design):
    left, bottom, right, top = design["core"]
    sizes = cell_sizes()
    macros = []
    for name, master, location in design["components"]:
        if master not in MACROS:
            continue
        if location is None:
            report.item(False, f"macro {name} is placed")
            continue
        width, height = sizes[master]
        x, y, orientation = location
        macros.append((name, orientation, x, y, x + width, y + height))
    report.item(len(macros) > 0, f"{len(macros)} macros placed")

    for name, orientation, x0, y0, x1, y1 in macros:
        report.item(orientation in ("N", "FN"), f"{name} orientation {orientation} is R0 or MY")
        gaps = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
        bad = {edge: gap for edge, gap in gaps.items() if not (abs(gap) <= SLACK or gap >= EDGE_GAP - SLACK)}
        report.item(not bad, f"{name} flush with the core edge or {EDGE_GAP:.0f} um from it"
                    + "".join(f"; {edge} {gap:.3f} um" for edge, gap in bad.items()))
        overlap = [other[0] for other in macros if other[0] != name and
                   other[2] < x1 - SLACK and other[4] > x0 + SLACK and other[3] < y1 - SLACK and other[5] > y0 + SLACK]
        report.item(not overlap, f"{name} overlaps no macro" + (f"; overlaps {', '.join(overlap)}" if overlap else ""))

        facing_west = orientation in ("N", "FS")
        edge = x0 if facing_west else x1
        free = (edge - left) if facing_west else (right - edge)
        for other in macros:
            if other[0] == name or other[3] >= y1 - SLACK or other[5] <= y0 + SLACK:
                continue
            if facing_west and other[4] <= edge + SLACK:
                free = min(free, edge - other[4])
            if not facing_west and other[2] >= edge - SLACK:
                free = min(free, other[2] - edge)
        report.item(free >= PIN_CHANNEL - SLACK,
                    f"{name} pin edge ({'west' if facing_west else 'east'}) has a channel of {free:.3f} um, "
                    f"at least {PIN_CHANNEL:.0f}")


def check_layers(report, design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.item(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                f"signal routing layers {low} to {high}, within M1 to M7 and up to M7")
    pin_layers = {pin[2] for pin in design["pins"]}
    report.item(pin_layers <= set(SIGNAL_LAYERS), f"pin layers {sorted(pin_layers)} within M1 to M7")
    report.item(design["net_layers"] <= set(SIGNAL_LAYERS) | {f"V{index}" for index in range(1, 7)},
                f"signal wiring on {sorted(design['net_layers']) or 'no layer yet'}, within M1 to M7")


def check_scan(report, design, chains_path):
    chains = {}
    for line in read_text(chains_path).splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise Unreadable(f"{chains_path}: unparsed line {line}")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    report.item(sorted(chains) == list(range(16)), f"{len(chains)} scan chains, numbered 0 to 15")
    core_lengths = [len(chains.get(index, [])) for index in range(15)]
    report.item(max(core_lengths) - min(core_lengths) <= 1,
                f"core chains 0 to 14 balanced within one flop: {min(core_lengths)} to {max(core_lengths)}")

    masters = {name: master for name, master, location in design["components"]}
    flops = [name for name, master in masters.items() if re.match(r"(SDF|DFF)", master)]
    in_chains = {name for chain in chains.values() for name in chain}
    plain = [name for name in flops if name not in in_chains and "sync_stage1" not in name]
    report.item(not plain, f"every flop but synchronizer first stages is on a chain ({len(in_chains)} of {len(flops)})"
                + (f"; missing {', '.join(plain[:6])}" if plain else ""))
    first_stages = [name for name in in_chains if "sync_stage1" in name]
    report.item(not first_stages, "no synchronizer first stage on a chain")

    # Repair may put buffers and inverters between two cells of a chain; the trace runs back through them.
    pin_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_of[connection] = net

    def source_of(pin):
        net = pin_of.get(pin)
        for _ in range(64):
            if net is None:
                return None
            drivers = [inst for inst, name in design["nets"][net]
                       if name == "Y" and re.match(r"(BUF|HB|INV|CKINV)", masters.get(inst, ""))]
            if not drivers:
                return net
            net = pin_of.get((drivers[0], "A"))
        return None

    broken = []
    for index, chain in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{index}]")
        for name in chain:
            if masters.get(name, "").startswith("SDF"):
                scan_input = (name, "SI")
            else:
                scan_input = (f"{name}_scan_mux", "B1")
            source = source_of(scan_input)
            if source is None or previous not in design["nets"].get(source, []):
                broken.append(f"chain {index} at {name}")
                break
            previous = (name, "QN")
        else:
            source = source_of(("PIN", f"scan_out[{index}]"))
            if source is None or previous not in design["nets"].get(source, []):
                broken.append(f"chain {index} at scan_out")
    report.item(not broken, "chains run from scan_in through every cell to scan_out in the netlist"
                + (f"; broken: {', '.join(broken[:6])}" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin-order")
    parser.add_argument("--scan-chains")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = make_settings(arguments.config)
        design = parse_def(arguments.def_file)
        check_outline(report, design, settings, arguments.netlist)
        check_threshold_mix(report, design)
        check_pins(report, design, arguments.pin_order)
        check_macros(report, design)
        check_layers(report, design, settings)
        if arguments.scan_chains:
            check_scan(report, design, arguments.scan_chains)
    except Unreadable as problem:
        print(f"FAIL {problem}")
        return 2
    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares the hand-off views of the block with its routed layout and netlist timing."""

import argparse
import os
import re
import sys

CHECKS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
OTHER_ARCS = {"rising_edge", "falling_edge", "combinational", "min_pulse_width", "minimum_period",
              "min_clock_tree_path", "max_clock_tree_path", "three_state_enable", "three_state_disable"}
GRID = 1  # database units that a shape may stand off its DEF counterpart


class Unreadable(Exception):
    pass


def read_text(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    with open(path, errors="strict") as stream:
        text = stream.read()
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


# ROUTED DEF
def parse_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no units, die area or PINS section")
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;?", port)
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise Unreadable(f"{path}: pin {name} has a port that is not placed N with shapes")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, left, bottom, right, top in layers:
                shapes.append((layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = {"direction": direction.group(1), "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, the section holds {section.group(1)}")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    return {"scale": scale, "size": (right - left, top - bottom), "origin": (left, bottom), "pins": pins}


# LEF ABSTRACT
def parse_lef(path, scale):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    to_units = lambda value: round(float(value) * scale)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin_body, re.M)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise Unreadable(f"{path}: pin {name} has a rectangle without a layer: {line.strip()}")
                shapes.append((layer, *(to_units(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["PATH"]):
                raise Unreadable(f"{path}: pin {name} has a shape that is not a rectangle")
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1), "shapes": shapes}
    if not pins:
        raise Unreadable(f"{path}: no pins")
    if not re.search(r"^\s*OBS\b", body, re.M):
        raise Unreadable(f"{path}: no obstructions")
    return {"name": macro.group(1), "size": (to_units(size.group(1)), to_units(size.group(2))), "pins": pins}


def inside(shape, container):
    return (shape[0] == container[0] and shape[1] >= container[1] - GRID and shape[2] >= container[2] - GRID
            and shape[3] <= container[3] + GRID and shape[4] <= container[4] + GRID)


def compare_abstract(lef, layout):
    faults = []
    if lef["size"] != layout["size"]:
        faults.append(f"size {lef['size']} in the LEF, {layout['size']} in the DEF")
    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    faults += [f"pin {name} is in the DEF only" for name in missing]
    faults += [f"pin {name} is in the LEF only" for name in extra]
    origin_x, origin_y = layout["origin"]
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        for layer, left, bottom, right, top in ours["shapes"]:
            shape = (layer, left + origin_x, bottom + origin_y, right + origin_x, top + origin_y)
            if not any(inside(shape, other) for other in theirs["shapes"]):
                faults.append(f"pin {name}: LEF shape {shape} lies on none of the DEF's shapes")
    return faults


# LIBERTY MODEL
def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    stack = [("", {})]
    groups = []
    for match in re.finditer(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*(:\s*[^;{}]*|\(([^()]*)\))\s*;|(\S)", text):
        if match.group(1):
            stack.append((f"{match.group(1)}({match.group(2).strip().strip(chr(34))})", {}))
        elif match.group(0) == "}":
            if len(stack) < 2:
                raise Unreadable(f"{path}: unbalanced braces")
            name, attributes = stack.pop()
            groups.append(([entry[0] for entry in stack] + [name], attributes))
            if name.startswith(("rise_constraint(", "fall_constraint(")):
                stack[-1][1].setdefault("constraint tables", []).append(first_value(attributes.get("values"), path))
        elif match.group(3):
            value = match.group(5) if match.group(5) is not None else match.group(4)[1:]
            stack[-1][1].setdefault(match.group(3), value.strip())
        else:
            raise Unreadable(f"{path}: cannot parse near {text[match.start():match.start() + 40]!r}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return groups


def first_value(values, path):
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values or "")
    if not numbers:
        raise Unreadable(f"{path}: a constraint table without values")
    return float(numbers[0])


def parse_liberty(path):
    """{(pin, clock, check): figure} at zero clock and data slew, the worse of rise and fall."""
    groups = liberty_groups(read_text(path), path)
    figures = {}
    for trail, attributes in groups:
        if not trail[-1].startswith("timing("):
            continue
        pin = next((item[4:-1] for item in reversed(trail) if item.startswith("pin(")), None)
        kind = attributes.get("timing_type", "combinational").strip('"')
        if pin is None:
            raise Unreadable(f"{path}: a timing group outside a pin")
        if kind in OTHER_ARCS:
            continue
        if kind not in CHECKS:
            raise Unreadable(f"{path}: pin {pin} has a timing type that is not read: {kind}")
        values = attributes.get("constraint tables")
        if not values:
            raise Unreadable(f"{path}: pin {pin} {kind} has no constraint table")
        key = (pin, attributes.get("related_pin", "").strip('"'), CHECKS[kind])
        figures[key] = max([figures.get(key, float("-inf"))] + values)
    if not figures:
        raise Unreadable(f"{path}: no setup or hold figures")
    return figures


# NETLIST TIMING
def parse_port_timing(path):
    lines = read_text(path).splitlines()
    if lines[0].split() != ["port", "clock", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path}: unexpected header {lines[0]!r}")
    figures = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4:
            raise Unreadable(f"{path}: cannot parse {line!r}")
        for check, value in zip(("setup", "hold"), words[2:]):
            if value != "-":
                try:
                    figures[(words[0], words[1], check)] = float(value)
                except ValueError:
                    raise Unreadable(f"{path}: cannot parse {line!r}")
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def compare_timing(model, netlist, tolerance, exempt):
    faults = []
    for key in sorted(exempt):
        if key not in model and key not in netlist:
            faults.append(f"{' '.join(key)}: exempt, but in neither")
        figures = [f"{source} {table[key]:.2f} ps" for source, table in (("model", model), ("netlist", netlist))
                   if key in table]
        print(f"exempt: {' '.join(key)}: {', '.join(figures)}; {exempt[key]}")
    faults += [f"{' '.join(key)}: in the model only" for key in sorted(set(model) - set(netlist) - set(exempt))]
    faults += [f"{' '.join(key)}: in the netlist timing only" for key in sorted(set(netlist) - set(model) - set(exempt))]
    worst = {}
    for key in sorted(set(model) & set(netlist) - set(exempt)):
        difference = model[key] - netlist[key]
        if key[2] not in worst or abs(difference) > abs(worst[key[2]][1]):
            worst[key[2]] = (key, difference)
        if abs(difference) > tolerance:
            faults.append(f"{' '.join(key)}: model {model[key]:.2f} ps, netlist {netlist[key]:.2f} ps")
    return faults, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True, help="the slow corner's timing model")
    parser.add_argument("--port-timing", required=True, help="port figures of the netlist timed with its SPEF")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--exempt", action="append", default=[], metavar="PORT:CLOCK:CHECK=REASON",
                        help="a figure that the model gives on other terms, printed but not compared")
    args = parser.parse_args()

    exempt = {}
    for item in args.exempt:
        key, _, reason = item.partition("=")
        if len(key.split(":")) != 3 or not reason:
            print(f"check_handoff: cannot read --exempt {item!r}", file=sys.stderr)
            return 2
        exempt[tuple(key.split(":"))] = reason

    try:
        layout = parse_def(args.def_path)
        lef = parse_lef(args.lef, layout["scale"])
        model = parse_liberty(args.liberty)
        netlist = parse_port_timing(args.port_timing)
    except (Unreadable, UnicodeDecodeError) as error:
        print(f"check_handoff: {error}", file=sys.stderr)
        return 2

    faults = compare_abstract(lef, layout)
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    print(f"abstract: {lef['name']} {lef['size'][0] / layout['scale']:.3f} x {lef['size'][1] / layout['scale']:.3f} um, "
          f"{len(lef['pins'])} pins, {shapes} pin shapes")
    timing_faults, worst = compare_timing(model, netlist, args.tolerance_ps, exempt)
    faults += timing_faults
    checks = {check: sum(key[2] == check for key in model) for check in ("setup", "hold")}
    print(f"timing: {checks['setup']} setup and {checks['hold']} hold figures in the model, "
          f"{len(netlist)} in the netlist timing, tolerance {args.tolerance_ps:.1f} ps")
    for check, (key, difference) in sorted(worst.items()):
        print(f"largest {check} difference: {difference:+.2f} ps at {key[0]} ({key[1]})")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if faults:
        print(f"check_handoff: {len(faults)} faults")
        return 1
    print("check_handoff: the views agree with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

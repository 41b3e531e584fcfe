#!/usr/bin/env python3
"""Lists the block's pins by edge and order along it, from a routed DEF."""

import argparse
import hashlib
import os
import re
import sys

EDGES = ("north", "east", "south", "west")


class Unreadable(Exception):
    pass


def read_text(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    with open(path) as stream:
        return stream.read()


def parse_pins(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no units, die area or PINS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise Unreadable(f"{path}: pin {name} has a port without a placed shape")
            if place.group(3) != "N":
                raise Unreadable(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in layers:
                left, bottom, right, top = (int(value) for value in box)
                shapes.append((layer, x + left, y + bottom, x + right, y + top))
        if not direction or not use or not shapes:
            raise Unreadable(f"{path}: pin {name} lacks a direction, a use or a shape")
        pins.append({"name": name, "direction": direction.group(1).lower(), "use": use.group(1).lower(),
                     "shapes": shapes})
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, the section holds {section.group(1)}")
    return scale, die, pins


def edge_of(shape, die):
    _, left, bottom, right, top = shape
    touches = {"west": left <= die[0], "east": right >= die[2], "south": bottom <= die[1], "north": top >= die[3]}
    edges = [edge for edge, touching in touches.items() if touching]
    return edges[0] if len(edges) == 1 else None


def pin_rows(scale, die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            # Supply pins are straps over the whole block, one row each, ordered west to east.
            for layer, left, bottom, right, top in pin["shapes"]:
                rows.append(("area", pin["name"], pin["direction"], (left + right) / 2, (bottom + top) / 2, layer))
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise Unreadable(f"pin {pin['name']} does not lie on exactly one edge of the die")
        layer, left, bottom, right, top = shape
        rows.append((edge, pin["name"], pin["direction"], (left + right) / 2, (bottom + top) / 2, layer))

    # Along each edge the order runs west to east or south to north, from the south-west corner.
    ordered = []
    for edge in EDGES + ("area",):
        along = 3 if edge in ("north", "south", "area") else 4
        members = sorted((row for row in rows if row[0] == edge), key=lambda row: (row[along], row[1]))
        for order, (edge, name, direction, x, y, layer) in enumerate(members):
            ordered.append(f"{edge},{order},{name},{direction},{x / scale:.3f},{y / scale:.3f},{layer}")
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = read_text(args.def_path)
        scale, die, pins = parse_pins(text, args.def_path)
        rows = pin_rows(scale, die, pins)
    except Unreadable as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 2

    digest = hashlib.sha256(text.encode()).hexdigest()
    lines = [f"# scripts/pin_order.py from {args.def_path} of run {args.run} (sha256 {digest[:16]})",
             "edge,order,pin,direction,x_um,y_um,layer"] + rows
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = {edge: sum(row.startswith(edge + ",") for row in rows) for edge in EDGES + ("area",)}
    print("pin_order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f" -> {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="flop whose data input the gate drives")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--from", dest="kind", required=True, help="start of the gate's cell name, such as AO221")
    parser.add_argument("--to", dest="cell", required=True, help="cell put in its place, with the same pins")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]

    register = [pins for match, pins in instances if match.group(2).strip().lstrip("\\") == arguments.register]
    if len(register) != 1:
        sys.exit(f"register {arguments.register} found {len(register)} times in the netlist")
    net = register[0].get(arguments.pin)
    if not net:
        sys.exit(f"register {arguments.register} has no pin {arguments.pin}")

    drivers = [match for match, pins in instances if pins.get("Y") == net]
    if len(drivers) != 1:
        sys.exit(f"net {net} has {len(drivers)} gate drivers")
    gate = drivers[0]
    if not gate.group(1).startswith(arguments.kind):
        sys.exit(f"net {net} is driven by {gate.group(1)} {gate.group(2).strip()}, not by {arguments.kind}")

    print(f"{gate.group(2).strip()}: {gate.group(1)} made {arguments.cell}, driving {arguments.pin} of {arguments.register}")
    with open(arguments.output, "w") as stream:
        stream.write(text[:gate.start(1)] + arguments.cell + text[gate.end(1):])


if __name__ == "__main__":
    main()

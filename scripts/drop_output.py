#!/usr/bin/env python3
import argparse
import re
import sys


def drop_outputs(text, top, names):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    ports = [port.strip() for port in match.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"module {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    # The net stays, so that the drivers of the port are still read; it is only no longer an output.
    start = match.start(1) + len(", ".join(kept))
    end = text.find("endmodule", start)
    if end < 0:
        sys.exit(f"module {top} has no endmodule")
    for name in names:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        found = list(declaration.finditer(text, start, end))
        if len(found) != 1:
            sys.exit(f"output {name} declared {len(found)} times in module {top}")
        declared = found[0]
        wire = f"{declared.group(1)}wire {declared.group(2) or ''}{name};"
        text = text[:declared.start()] + wire + text[declared.end():]
        end += len(wire) - (declared.end() - declared.start())
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    text = drop_outputs(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()

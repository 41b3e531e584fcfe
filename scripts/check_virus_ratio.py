#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = 1.2
NEEDED = ("power_mw", "macro_power_mw")
REFUSAL = "power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero"


class RatioError(Exception):
    pass


def figure_value(path, figures, name):
    """A figure is a number, or a table whose value is the number."""
    figure = figures[name]
    value = figure.get("value") if isinstance(figure, dict) else figure
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise RatioError(f"{path}: figure {name} is not a number: {figure!r}")
    return float(value)


def table_power(folder):
    """Standard-cell power in mW from a power run's instance table, and the workload from its command."""
    table = Path(folder) / "power" / "instances.tsv"
    command = Path(folder) / "activity" / "run.log.cmd"
    try:
        lines = table.read_text().splitlines()
        arguments = command.read_text()
    except OSError as error:
        raise RatioError(f"{folder}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise RatioError(f"{table}: not an instance table")
    cells = 0.0
    macros = 0.0
    count = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            raise RatioError(f"{table}: cannot read line {number}")
        if fields[1].startswith("fake"):
            macros += watts * 1e3
        else:
            cells += watts * 1e3
            count += 1
    if count < 1000 or cells <= 0:
        raise RatioError(f"{table}: {count} standard cells with {cells:.3f} mW")
    found = re.search(r"\+test=(\S+)", arguments)
    if not found:
        raise RatioError(f"{command}: no +test= argument")
    return cells, cells + macros, "test=" + found.group(1)


def cell_power(folder):
    """Standard-cell power in mW of a sign-off power run: the total less the macros and pads."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise RatioError(f"{path}: no report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise RatioError(f"{path}: cannot read: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise RatioError(f"{path}: no power check")
    # The sign-off refuses the limits' negative SRAM powers after its analysis has run and then
    # gives no figures; the instance table it wrote holds the same cell powers.
    if power.get("status") in ("error", "open") and REFUSAL in path.read_text():
        return table_power(folder)
    if power.get("status") != "pass":
        raise RatioError(f"{path}: power check status is {power.get('status')}")
    figures = power.get("figures", {})
    missing = [name for name in NEEDED if name not in figures]
    if missing:
        raise RatioError(f"{path}: power figures missing: {', '.join(missing)}")
    total = figure_value(path, figures, "power_mw")
    macros = figure_value(path, figures, "macro_power_mw")
    pads = figure_value(path, figures, "pad_power_mw") if "pad_power_mw" in figures else 0.0
    cells = total - macros - pads
    if cells <= 0:
        raise RatioError(f"{path}: standard-cell power {cells:.3f} mW is not positive")
    workloads = [re.search(r"on the run (.+?), mode", item.get("text", "")) for item in power.get("items", [])]
    workloads = [found.group(1) for found in workloads if found]
    if len(workloads) != 1:
        raise RatioError(f"{path}: cannot tell the workload of the power check")
    return cells, total, workloads[0]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the virus against the sustained run.")
    parser.add_argument("--virus", required=True, help="sign-off run folder of the virus workload")
    parser.add_argument("--sustained", required=True, help="sign-off run folder of the sustained workload")
    args = parser.parse_args()
    try:
        virus, virus_total, virus_name = cell_power(args.virus)
        sustained, sustained_total, sustained_name = cell_power(args.sustained)
    except RatioError as error:
        print(f"virus-ratio: {error}")
        return 2
    if not virus_name.startswith("test=virus") or not sustained_name.startswith("test=sustained"):
        print(f"virus-ratio: the runs are {virus_name} and {sustained_name}, not the virus and the sustained run")
        return 2
    ratio = virus / sustained
    print(f"virus-ratio: {virus_name} {virus:.3f} mW of standard cells ({virus_total:.3f} mW in all), "
          f"{sustained_name} {sustained:.3f} mW ({sustained_total:.3f} mW in all)")
    verdict = "pass" if ratio >= LIMIT else "FAIL"
    print(f"virus-ratio: {verdict}, ratio {ratio:.3f} against at least {LIMIT}")
    return 0 if ratio >= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())

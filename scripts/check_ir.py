#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


class EstimateError(Exception):
    pass


def read_limit(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise EstimateError(f"{path}: no ir_drop_pct under [limits] ({error})")


def read_estimate(path, need_workload):
    """Drop of each rail from the estimate's log, in percent and mV."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise EstimateError(f"{path}: {error}")
    powers = [line for line in lines if line.startswith("Powers:")]
    if len(powers) != 1:
        raise EstimateError(f"{path}: expected one 'Powers:' line, found {len(powers)}")
    match = re.fullmatch(r"Powers: (\d+) cells from the workload, (\d+) by area, cells ([\d.]+) mW, SRAMs ([\d.]+) mW",
                         powers[0])
    if not match:
        raise EstimateError(f"{path}: cannot read '{powers[0]}'")
    from_workload, by_area = int(match[1]), int(match[2])
    if need_workload and (from_workload == 0 or by_area > from_workload // 100):
        raise EstimateError(f"{path}: {by_area} cells took power by area and {from_workload} from the workload")
    drops = {}
    net = None
    for line in lines:
        if line.startswith("Net "):
            net = line.split(":", 1)[1].strip()
        elif line.startswith("Worstcase IR drop") and net is not None:
            drops.setdefault(net, {})["mv"] = float(line.split(":", 1)[1].split()[0]) * 1e3
        elif line.startswith("Percentage drop") and net is not None:
            drops.setdefault(net, {})["pct"] = float(line.split(":", 1)[1].split()[0])
    for rail in RAILS:
        if rail not in drops or set(drops[rail]) != {"mv", "pct"}:
            raise EstimateError(f"{path}: no drop reported for {rail}")
    return powers[0], drops


def main():
    parser = argparse.ArgumentParser(description="Judge the supply drop estimate against the IR limit.")
    parser.add_argument("--log", required=True, help="log of the drop estimate")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--workload", action="store_true", help="cells must take a workload's instance powers")
    args = parser.parse_args()
    try:
        limit = read_limit(args.limits)
        powers, drops = read_estimate(args.log, args.workload)
    except EstimateError as error:
        print(f"ir-check: {error}")
        return 2
    print(f"ir-check: {powers}")
    failed = False
    for rail in RAILS:
        verdict = "pass" if drops[rail]["pct"] <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir-check: {rail} {drops[rail]['mv']:.1f} mV, {drops[rail]['pct']:.2f}% against {limit}%: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

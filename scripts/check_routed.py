#!/usr/bin/env python3
"""Stops the flow on a router violation, negative slack, an unrouted net or an unconnected supply."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

VIOLATIONS = re.compile(r"Number of violations = (\d+)")
DRC_ENTRY = re.compile(r"^\s*violation type:", re.M)
SLACK = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF)$", re.M)
UNROUTED = re.compile(r"^unrouted nets: (\d+) of (\d+)$", re.M)
ROUTED = re.compile(r"^design routed: ([01])$", re.M)
SUPPLY_PINS = re.compile(r"^unconnected supply pins: (\d+) of (\d+)$", re.M)
GRID = re.compile(r"^grid (VDD|VSS): (connected|not connected.*)$", re.M)


class Unreadable(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Unreadable(f"cannot read {path}")
    return Path(path).read_text(errors="replace")


def pending_rows(path, design):
    """Keys of signoff/pending that belong to the design, such as mta:slack or mta:routing:*."""
    rows = []
    for line in read_text(path).splitlines():
        fields = line.split(maxsplit=1)
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0].split(":")
        if len(key) >= 2 and fnmatch.fnmatch(design, key[0]):
            rows.append((key[1], ":".join(key[2:]), line.strip()))
    return rows


def listed(rows, check):
    return [line for name, _, line in rows if name == check]


def router_violations(log_paths, drc_path):
    """The last count of the logs in the order given: the detailed routing stage's log first, which
    must hold one, then those of later steps, which hold one only where they routed again."""
    counts = []
    for index, log_path in enumerate(log_paths):
        found = VIOLATIONS.findall(read_text(log_path))
        if index == 0 and not found:
            raise Unreadable(f"{log_path}: no violation count of the detailed router")
        counts += found
    entries = len(DRC_ENTRY.findall(read_text(drc_path)))
    return int(counts[-1]), entries


def worst_slacks(timing_path):
    found = dict(SLACK.findall(read_text(timing_path)))
    for kind in ("max", "min"):
        if kind not in found:
            raise Unreadable(f"{timing_path}: no worst {kind} slack")
    return {kind: float("inf") if value == "INF" else float(value) for kind, value in found.items()}


def database_faults(report_path):
    text = read_text(report_path)
    unrouted, routed, supply, grids = (pattern.search(text) for pattern in (UNROUTED, ROUTED, SUPPLY_PINS, GRID))
    if not (unrouted and routed and supply):
        raise Unreadable(f"{report_path}: the database report is incomplete")
    grids = dict(GRID.findall(text))
    if set(grids) != {"VDD", "VSS"}:
        raise Unreadable(f"{report_path}: no grid result for {', '.join(sorted({'VDD', 'VSS'} - set(grids)))}")
    return unrouted, routed, supply, grids, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--router-log", required=True, action="append")
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--database-report", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    try:
        rows = pending_rows(arguments.pending, arguments.design)
        violations, entries = router_violations(arguments.router_log, arguments.drc_report)
        slacks = worst_slacks(arguments.timing)
        unrouted, routed, supply, grids, report = database_faults(arguments.database_report)
    except Unreadable as problem:
        print(f"FAIL {problem}")
        return 2

    results = []

    def judge(passed, text, check=None):
        rows_found = listed(rows, check) if check and not passed else []
        if rows_found:
            results.append(("OPEN", f"{text} [pending: {rows_found[0]}]"))
        else:
            results.append(("PASS" if passed else "FAIL", text))

    judge(violations == 0 and entries == 0,
          f"router violations: {violations} at the end of detailed routing, {entries} in its DRC report", "routing")
    judge(slacks["max"] >= 0, f"worst setup slack {slacks['max']:g} ps, both modes and corners", "slack")
    judge(slacks["min"] >= 0, f"worst hold slack {slacks['min']:g} ps, both modes and corners", "slack")
    # Unrouted nets and unconnected supplies stop the flow whatever the pending list says.
    judge(int(unrouted.group(1)) == 0 and routed.group(1) == "1",
          f"{unrouted.group(1)} of {unrouted.group(2)} signal nets unrouted")
    judge(int(supply.group(1)) == 0, f"{supply.group(1)} of {supply.group(2)} cell supply pins off VDD and VSS")
    for net, state in sorted(grids.items()):
        judge(state == "connected", f"supply grid {net}: {state}")

    for status, text in results:
        print(f"{status} {text}")
    for line in report.splitlines():
        if line.startswith(("unrouted net ", "unconnected supply pin ")):
            print(f"  {line}")
    return 1 if any(status == "FAIL" for status, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: size, sha256 and the run and stage that made each."""

import argparse
import hashlib
import os
import subprocess
import sys

CONTENTS = {
    ".odb": "routed database, in the place and route tool's own format",
    ".def": "routed design (DEF 5.8), the same layout as the database",
    ".gds": "merged GDS; the SRAM cells are empty, since the kit has no layout of them",
    ".lef": "abstract: size, signal pins, VDD and VSS on M9, obstructions on every layer in use",
    ".v": "routed netlist with the scan chains stitched, no physical-only cells",
    ".spef": "extracted parasitics for SS, TT and FF alike, since the kit's extraction rules hold one RC model",
    "_ss.lib": "timing model, functional mode, SS 0.63 V 100 C",
    "_tt.lib": "timing model, functional mode, TT 0.70 V 25 C",
    "_ff.lib": "timing model, functional mode, FF 0.77 V 0 C",
    "_func.sdc": "functional mode constraints, port budgets as numbers, nothing sourced",
    "_shift.sdc": "scan shift mode constraints, port budgets as numbers, nothing sourced",
}


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                            text=True, check=True)
    return head.stdout.strip() + ("+" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--stamp", required=True, help="input stamp of the final stage")
    parser.add_argument("--view", action="append", required=True, help="FILE=STAGE")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        checkout = commit()
        stamp = sha256(args.stamp)
        rows = []
        for item in args.view:
            name, stage = item.split("=")
            path = os.path.join(args.folder, name)
            contents = next((text for suffix, text in CONTENTS.items() if name.endswith(suffix)), None)
            if contents is None:
                raise ValueError(f"no description for {name}")
            rows.append((name, os.path.getsize(path), sha256(path), stage, contents))
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 2

    lines = [
        f"Hand-off views of run {args.run}, checkout {checkout}, final stage stamp sha256 {stamp[:16]}.",
        "Stages: final and gds copy the flow's own files; handoff writes from the final database.",
        "The kit has one RC model, so the single SPEF stands for every corner.",
        "",
        f"{'file':<16} {'bytes':>11}  {'sha256':<64}  {'stage':<8} contents",
    ]
    lines += [f"{name:<16} {size:>11}  {digest}  {stage:<8} {contents}" for name, size, digest, stage, contents in rows]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy as np

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

NETS = ("VDD", "VSS")
MACROS = ("fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64")


class MapError(Exception):
    pass


# INPUTS
def read_voltages(path):
    if not path.is_file():
        raise MapError(f"{path}: missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise MapError(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise MapError(f"{path}:{number}: cannot read {row}")
    if not points:
        raise MapError(f"{path}: no points")
    return np.array(points)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise MapError(f"{path}: missing")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    if "power" not in checks or "ir" not in checks:
        raise MapError(f"{path}: no power or ir check")
    figures = checks["power"].get("figures", {})
    power = figures.get("power_mw", {})
    power = power.get("value") if isinstance(power, dict) else power
    if not isinstance(power, (int, float)):
        raise MapError(f"{path}: no power figure")
    workload = None
    for item in checks["power"].get("items", []):
        found = re.search(r"on the run (.+?), mode", item.get("text", ""))
        if found:
            workload = found.group(1)
    if workload is None:
        raise MapError(f"{path}: cannot tell the workload")
    return float(power), workload


def read_estimate(folder, workload):
    """Total power and SRAM power of a drop estimate, from its log."""
    path = folder / "estimate.log"
    if not path.is_file():
        raise MapError(f"{path}: missing")
    found = re.search(r"^Powers: (\d+) cells from the workload, (\d+) by area, cells ([\d.]+) mW, SRAMs ([\d.]+) mW$",
                      path.read_text(), re.M)
    if not found:
        raise MapError(f"{path}: no 'Powers:' line")
    if int(found.group(1)) == 0:
        raise MapError(f"{path}: no cell took the workload's power")
    cells, srams = float(found.group(3)), float(found.group(4))
    return cells + srams, f"{workload}, cells {cells:.1f} mW, SRAMs {srams:.1f} mW"


def read_outline(def_path, lef_folder):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise MapError(f"{def_path}: no units or die area")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    sizes = {}
    for macro in MACROS:
        lef = Path(lef_folder) / f"{macro}.lef"
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()) if lef.is_file() else None
        if not found:
            raise MapError(f"{lef}: no macro size")
        sizes[macro] = (float(found.group(1)), float(found.group(2)))
    macros = []
    pattern = re.compile(r"^\s*-\s+\S+\s+(" + "|".join(MACROS) + r")\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)
    for found in pattern.finditer(text):
        width, height = sizes[found.group(1)]
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(found.group(2)) / scale, int(found.group(3)) / scale, width, height))
    if len(macros) != 28:
        raise MapError(f"{def_path}: {len(macros)} SRAMs placed, expected 28")
    return die, macros


def read_bumps(path):
    bumps = []
    pattern = re.compile(r"^# (VDD|VSS) (-?[\d.]+) (-?[\d.]+) \d+$")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found:
            bumps.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if not bumps:
        raise MapError(f"{path}: no bumps")
    return bumps


# MAP
def drop_grid(points, net, supply, die, step):
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    grid = np.full((rows, columns), np.nan)
    drop = (supply - points[:, 2]) if net == "VDD" else points[:, 2]
    column = np.clip(((points[:, 0] - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - die[1]) / step).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drop * 1000.0)
    flat[np.isinf(flat)] = np.nan
    grid[:] = flat.reshape(rows, columns)
    worst = int(np.argmax(drop))
    return grid, float(drop.max() * 1000.0), points[worst, 0], points[worst, 1]


def draw(run, estimate, workload_name, def_path, lef_folder, bumps_path, name, output, supply, step, limit_pct):
    if estimate:
        folder = Path(estimate)
        power, workload = read_estimate(folder, workload_name)
        voltages = folder
    else:
        folder = Path(run)
        power, workload = read_report(folder)
        voltages = folder / "ir"
    die, macros = read_outline(def_path, lef_folder)
    bumps = read_bumps(bumps_path) if bumps_path else []
    figure, axes = plt.subplots(1, 2, figsize=(12, 4.6), constrained_layout=True)
    grids = []
    for net in NETS:
        points = read_voltages(voltages / f"{net}.voltage.csv")
        grids.append((net, *drop_grid(points, net, supply, die, step)))
    top = max(worst for _, _, worst, _, _ in grids)
    for axis, (net, grid, worst, x, y) in zip(axes, grids):
        image = axis.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap="inferno",
                            vmin=0.0, vmax=top, interpolation="nearest")
        for mx, my, width, height in macros:
            axis.add_patch(Rectangle((mx, my), width, height, fill=False, edgecolor="cyan", linewidth=0.6))
        for bump_net, bump_x, bump_y in bumps:
            axis.add_patch(Rectangle((bump_x - 8.0, bump_y - 8.0), 16.0, 16.0, fill=False, linewidth=0.8,
                                     edgecolor="white" if bump_net == net else "gray", linestyle="-" if bump_net == net else ":"))
        axis.plot([x], [y], marker="x", color="lime", markersize=8)
        axis.set_title(f"{net}: worst {worst:.1f} mV ({100.0 * worst / 1000.0 / supply:.2f}%, "
                       f"limit {limit_pct:g}%)", fontsize=10)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        figure.colorbar(image, ax=axis, label="static drop (mV)", shrink=0.85)
    figure.suptitle(f"Static supply drop, {workload}, {power:.1f} mW at SS {supply:g} V "
                    f"(SRAMs outlined, bump pads of the net solid, worst point marked)", fontsize=11)
    target = Path(output) / f"ir_{name}.png"
    figure.savefig(target, dpi=110)
    print(f"ir_map: {target}: " + ", ".join(f"{net} {worst:.1f} mV" for net, _, worst, _, _ in grids))


def main():
    parser = argparse.ArgumentParser(description="Map of the static supply drop of a sign-off IR run or an estimate.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", help="sign-off run folder with report.json and ir/")
    source.add_argument("--estimate", help="drop estimate folder with estimate.log and the voltage files")
    parser.add_argument("--workload", default="workload", help="name of the estimate's workload")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEFs")
    parser.add_argument("--bumps", help="bump list with a '# NET x y straps' line for each bump")
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--step", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit in percent")
    args = parser.parse_args()
    try:
        draw(args.run, args.estimate, args.workload, args.def_path, args.lef_dir, args.bumps, args.name, args.output,
             args.supply, args.step, args.limit)
    except (MapError, OSError, json.JSONDecodeError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt
import numpy as np


def fail(message):
    print(f"ir_map.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read_text(path), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no macro size in {' '.join(paths)}")
    return sizes


def read_def(path, sizes):
    design = None
    units = None
    die = None
    components = 0
    blocks = []
    obstructions = {}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "BLOCKAGES":
                    break
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                components += 1
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    blocks.append((name, master, float(x) / units, float(y) / units, width, height))
            else:
                match = re.match(r"\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text)
                if match:
                    box = tuple(float(value) / units for value in match.groups()[1:])
                    obstructions.setdefault(box, []).append(match.group(1))
    if design is None or units is None or die is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA")
    die = tuple(value / units for value in die)
    keepouts = [(box, layers) for box, layers in obstructions.items() if len(layers) > 1]
    return design, die, components, blocks, keepouts


def read_voltages(path, net, supply):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable row {row}")
    if not rows:
        fail(f"{path}: no pins")
    volts = np.array([row[3] for row in rows])
    power = net.upper().startswith("VDD")
    low, high = volts.min(), volts.max()
    # the supply points hold the nominal voltage, so the best pin lies within 1% of it
    if (power and abs(high - supply) > 0.01 * supply) or (not power and (low < 0 or low > 0.01 * supply)):
        fail(f"{path}: voltages from {low} to {high} V do not fit {net} on a {supply} V supply")
    drops = supply - volts if power else volts
    return rows, drops


# Bumps: the sign-off sources of one net, joined into one bump where they lie within 15 um
def read_bumps(path, net):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"][net]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path}: no power sources for {net} ({error})")
    bumps = []
    for _, x, y in sources:
        for bump in bumps:
            if abs(bump[0][0] - x) < 15 and abs(bump[0][1] - y) < 15:
                bump.append((x, y))
                break
        else:
            bumps.append([(x, y)])
    return [np.array(points) for points in bumps]


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        fail(f"{path}: no limits.ir_drop_pct ({error})")


def main():
    parser = argparse.ArgumentParser(description="Draws a static IR drop map from a sign-off run's pin voltages.")
    parser.add_argument("run", help="sign-off run folder, holding report.json and ir/NET.voltage.csv")
    parser.add_argument("net", help="supply net, VDD or VSS")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro or partition, repeated")
    parser.add_argument("--mode", required=True, help="mode and load, for the title")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--limits", help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--bumps", help="TOML with power.sources.NET, the bump sources")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {run / 'report.json'}: {error}")
    sizes = read_lef_sizes(arguments.lef)
    level, die, components, blocks, keepouts = read_def(arguments.def_file, sizes)
    if report.get("top") != level:
        fail(f"{run} signs off {report.get('top')}, and {arguments.def_file} holds {level}")
    rows, drops = read_voltages(run / "ir" / f"{arguments.net}.voltage.csv", arguments.net, arguments.supply)
    limit = read_limit(arguments.limits) if arguments.limits else None
    bumps = read_bumps(arguments.bumps, arguments.net) if arguments.bumps else []

    names = [row[0] for row in rows]
    xs = np.array([row[1] for row in rows])
    ys = np.array([row[2] for row in rows])
    drops_mv = drops * 1000
    block_names = {block[0] for block in blocks}
    is_block = np.array([name in block_names for name in names])
    worst = int(np.argmax(drops_mv))

    # A few cells far above the rest, such as clock buffers at their own rail, would leave the
    # map in one colour, so the scale ends at the 99.9th percentile of the cells, or at the worst
    # macro or partition pin if that is higher, and the worst point is marked.
    scale_mv = float(np.percentile(drops_mv[~is_block], 99.9)) if (~is_block).any() else 0.0
    if is_block.any():
        scale_mv = max(scale_mv, float(drops_mv[is_block].max()))
    scale_mv = max(scale_mv, 1e-6)
    extend = "max" if drops_mv[worst] > scale_mv * 1.001 else "neither"

    # cells: the worst drop of the pins in each square, about 200 squares across the die
    x1, y1, x2, y2 = die
    step = (x2 - x1) / 200
    columns = int(np.ceil((x2 - x1) / step))
    rows_count = int(np.ceil((y2 - y1) / step))
    grid = np.full((rows_count, columns), -np.inf)
    cells = ~is_block
    column = np.clip(((xs[cells] - x1) / step).astype(int), 0, columns - 1)
    row = np.clip(((ys[cells] - y1) / step).astype(int), 0, rows_count - 1)
    np.maximum.at(grid, (row, column), drops_mv[cells])
    grid = np.ma.masked_invalid(np.where(np.isinf(grid), np.nan, grid))

    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("#d4d4d4")
    height = 8.0 * (y2 - y1) / (x2 - x1) * 0.78 + 1.3
    figure, axes = plt.subplots(figsize=(8.0, height), dpi=100, layout="constrained")
    image = axes.imshow(grid, origin="lower", extent=(x1, x1 + columns * step, y1, y1 + rows_count * step),
                        cmap=colours, vmin=0.0, vmax=scale_mv, interpolation="nearest")

    # outlines: die, partitions and macros, keep-outs
    axes.add_patch(patches.Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="black", linewidth=1.5))
    partition_area = 0.05 * (x2 - x1) * (y2 - y1)
    has_partitions = any(block[4] * block[5] > partition_area for block in blocks)
    for name, _, x, y, width, height_um in blocks:
        large = width * height_um > partition_area
        axes.add_patch(patches.Rectangle((x, y), width, height_um, fill=False, edgecolor="black",
                                         linewidth=1.4 if large else 0.8))
        if large:
            axes.text(x + 0.5 * width, y + 0.62 * height_um, name, ha="center", va="center", fontsize=9,
                      bbox={"facecolor": "white", "alpha": 0.7, "edgecolor": "none", "pad": 1.5})
    for (kx1, ky1, kx2, ky2), _ in keepouts:
        axes.add_patch(patches.Rectangle((kx1, ky1), kx2 - kx1, ky2 - ky1, fill=False, edgecolor="black",
                                         hatch="//", linewidth=1.2))
        axes.text((kx1 + kx2) / 2, (ky1 + ky2) / 2, "keep-out", ha="center", va="center", fontsize=8,
                  bbox={"facecolor": "white", "alpha": 0.8, "edgecolor": "none", "pad": 1.5})

    # macro and partition pins, one point each
    handles = []
    if is_block.any():
        handles.append(axes.scatter(xs[is_block], ys[is_block], c=drops_mv[is_block], cmap=colours, vmin=0.0,
                                    vmax=scale_mv, marker="s", s=36, edgecolors="black", linewidths=0.8,
                                    label="partition or macro pin" if has_partitions else "macro pin", zorder=3))
    for points in bumps:
        centre = points.mean(axis=0)
        radius = max(np.ptp(points[:, 0]), np.ptp(points[:, 1])) / 2 + 1.0
        axes.add_patch(patches.Circle(centre, radius, fill=False, edgecolor="white", linewidth=1.6, zorder=4))
        axes.add_patch(patches.Circle(centre, radius, fill=False, edgecolor="black", linewidth=0.7, zorder=4))
    if bumps:
        handles.append(axes.scatter([], [], marker="o", s=60, facecolors="none", edgecolors="black",
                                    label=f"{arguments.net} bump ({len(bumps)})"))

    # worst point
    worst_x, worst_y = xs[worst], ys[worst]
    handles.append(axes.scatter([worst_x], [worst_y], marker="X", s=150, c="magenta", edgecolors="black",
                                linewidths=1.0, zorder=5, label="worst drop"))
    offset_x = -0.28 if worst_x > (x1 + x2) / 2 else 0.12
    offset_y = -0.07 if worst_y > (y1 + y2) / 2 else 0.05
    axes.annotate(f"{drops_mv[worst]:.2f} mV", (worst_x, worst_y), fontsize=9, zorder=6,
                  xytext=(worst_x + offset_x * (x2 - x1), worst_y + offset_y * (y2 - y1)),
                  arrowprops={"arrowstyle": "->", "color": "black"},
                  bbox={"facecolor": "white", "alpha": 0.85, "edgecolor": "black", "pad": 2})

    percent = 100 * drops[worst] / arguments.supply
    limit_text = f" (limit {limit:g}%, {limit * arguments.supply * 10:.2f} mV)" if limit is not None else ""
    run_label = "/".join(run.parts[-2:])
    axes.set_title(f"{level}, {arguments.mode}, {arguments.net}: run {run_label}\n"
                   f"worst drop {drops_mv[worst]:.2f} mV, {percent:.3f}% of {arguments.supply:g} V{limit_text}, "
                   f"at ({worst_x:.1f}, {worst_y:.1f}) um", fontsize=10)
    axes.set_xlim(x1 - 0.01 * (x2 - x1), x2 + 0.01 * (x2 - x1))
    axes.set_ylim(y1 - 0.01 * (y2 - y1), y2 + 0.01 * (y2 - y1))
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, -0.09), ncol=len(handles),
                fontsize=8, frameon=False)
    bar = figure.colorbar(image, ax=axes, shrink=0.9, pad=0.02, extend=extend)
    bar.set_label(f"{arguments.net} drop (mV), worst in each {step:.2g} um square")
    figure.savefig(arguments.out, bbox_inches="tight", pad_inches=0.08)

    print(f"{level}, {arguments.mode}, {arguments.net} (run {run_label}): worst drop {drops_mv[worst]:.3f} mV, "
          f"{percent:.4f}% of {arguments.supply:g} V{limit_text}, at ({worst_x:.3f}, {worst_y:.3f}) um "
          f"on {names[worst]}; {len(rows)} pins")
    if len(rows) != components:
        print(f"  note: the run has {len(rows)} instances and {arguments.def_file} {components}, "
              f"so the outlines may come from another layout")


if __name__ == "__main__":
    main()

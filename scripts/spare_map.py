#!/usr/bin/env python3
"""Picture of a level's spare clusters over its rows.

usage: spare_map.py VIEW DEF OUT.png --title TEXT
"""
import argparse
import os
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PolyCollection

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_reach import KINDS, NAME, read_rows, read_view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    units, rows = read_rows(args.def_file)
    spares = read_view(args.view, KINDS, units)
    if not spares:
        sys.exit(f"FAIL spare_map: no spare in {args.view}")

    # rows as bands, merged along each row line
    bands = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        bands.append((x / units, y / units, (x + count_x * step_x) / units))
    row_height = 0.27
    polygons = [[(x1, y), (x2, y), (x2, y + row_height), (x1, y + row_height)] for x1, y, x2 in bands]

    x_max = max(b[2] for b in bands)
    y_max = max(b[1] for b in bands) + row_height
    size = 8.0
    figure, axes = plt.subplots(figsize=(size, size * y_max / x_max + 0.6))
    axes.add_collection(PolyCollection(polygons, facecolors="#d9d9d9", edgecolors="none"))

    clusters = {}
    with open(args.view) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            match = NAME.fullmatch(fields[0])
            clusters.setdefault(match.group(1), []).append((float(fields[2]), float(fields[3])))
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in clusters.values()]
    axes.scatter([c[0] for c in centres], [c[1] for c in centres], s=28, c="#c0392b", marker="s",
                 edgecolors="black", linewidths=0.4, zorder=3)

    count = sum(len(corners) for corners in spares.values())
    axes.set_title(f"{args.title}: {count} spares in {len(centres)} clusters (red), rows grey", fontsize=10)
    axes.set_xlim(0, x_max)
    axes.set_ylim(0, y_max)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"{args.out}: {count} spares, {len(centres)} clusters")


if __name__ == "__main__":
    main()

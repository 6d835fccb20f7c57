#!/usr/bin/env python3
"""Farthest reach from a standard-cell site to the nearest spare cell of each kind.

usage: spare_reach.py VIEW DEF [--kinds KIND,KIND,...] [--max-um BOUND]

VIEW is the level's spare-cell view (name, master, lower-left x and y in microns). DEF is
the level's routed DEF, of which only the units and the rows are read. Every site of every
row counts, whether or not a cell stands on it, and distances are Manhattan between lower-left
corners, in database units, so the figures are exact.
"""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

import numpy

KINDS = ("inv_small", "inv_large", "buf_small", "buf_large", "nand2", "nor2", "aoi21", "aoi22",
         "oai21", "oai22", "xor2", "mux2", "flop")
TIE = "tie"
NAME = re.compile(r"spare_(\d+)_([a-z][a-z0-9_]*)")


def fail(message):
    print(f"FAIL spare_reach: {message}")
    sys.exit(1)


def read_rows(path):
    """DEF units and rows, read up to the component section."""
    text = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.lstrip().startswith("COMPONENTS"):
                    break
                text.append(line.split("#", 1)[0])
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the DEF {path}: {error}")

    units = None
    rows = []
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(words) != 4 or not words[3].isdigit() or int(words[3]) == 0:
                fail(f"{path}: bad units statement '{statement.strip()}'")
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            rows.append(parse_row(path, words))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS statement before the components")
    if not rows:
        fail(f"{path}: no ROW statement before the components")
    return units, rows


def parse_row(path, words):
    """ROW name site x y orient [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...]"""
    words = words[:words.index("+")] if "+" in words else words
    try:
        x, y = int(words[3]), int(words[4])
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if len(words) > 6:
            if words[6] != "DO" or words[8] != "BY":
                raise ValueError
            count_x, count_y = int(words[7]), int(words[9])
            if len(words) > 10:
                if words[10] != "STEP" or len(words) != 13:
                    raise ValueError
                step_x, step_y = int(words[11]), int(words[12])
            elif count_x > 1 or count_y > 1:
                raise ValueError
    except (ValueError, IndexError):
        fail(f"{path}: cannot parse '{' '.join(words)}'")
    if count_x < 1 or count_y < 1:
        fail(f"{path}: row {words[1]} has no sites")
    return x, y, count_x, count_y, step_x, step_y


def site_corners(rows):
    xs = []
    ys = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        grid_x, grid_y = numpy.meshgrid(x + step_x * numpy.arange(count_x, dtype=numpy.int64),
                                        y + step_y * numpy.arange(count_y, dtype=numpy.int64))
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
    return numpy.concatenate(xs), numpy.concatenate(ys)


def micron_value(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ValueError(f"not a number: {text}") from None
    if not value.is_finite():
        raise ValueError(f"not a finite number: {text}")
    return value


def read_view(path, known_kinds, units):
    """Spare corners per kind in database units, rounded to the nearest unit."""
    spares = {}
    names = set()
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the view {path}: {error}")

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if len(fields) != 4:
            fail(f"{where}: {len(fields)} fields where name, master, x and y are expected")
        name, _, x_text, y_text = fields
        match = NAME.fullmatch(name)
        if not match:
            fail(f"{where}: name {name} is not spare_<cluster>_<kind>")
        kind = match.group(2)
        if kind != TIE and kind not in known_kinds:
            fail(f"{where}: unknown spare kind {kind}")
        if name in names:
            fail(f"{where}: {name} is listed twice")
        names.add(name)
        try:
            x = micron_value(x_text)
            y = micron_value(y_text)
        except ValueError:
            fail(f"{where}: bad coordinate in '{line.strip()}'")
        if kind != TIE:
            spares.setdefault(kind, []).append((round(x * units), round(y * units)))
    return spares


def farthest(site_x, site_y, levels, level_of_site, spares):
    """Distance from every site to the nearest spare, and the site where it is largest.

    For a site at (x, y), the spares left of x give x + min(|y - py| - px) and those right of it
    give -x + min(|y - py| + px). Both minima are prefix and suffix minima over the spares sorted
    by x, taken once per row height, so no site is compared with every spare.
    """
    corners = numpy.array(sorted(spares), dtype=numpy.int64)
    spare_x = corners[:, 0]
    spare_y = corners[:, 1]
    count = len(spare_x)
    offset = numpy.abs(levels[:, None] - spare_y[None, :])
    left = numpy.minimum.accumulate(offset - spare_x, axis=1)
    right = numpy.minimum.accumulate((offset + spare_x)[:, ::-1], axis=1)[:, ::-1]

    split = numpy.searchsorted(spare_x, site_x, side="right")
    unreachable = numpy.iinfo(numpy.int64).max // 4
    from_left = numpy.where(split > 0, site_x + left[level_of_site, numpy.maximum(split - 1, 0)], unreachable)
    from_right = numpy.where(split < count, right[level_of_site, numpy.minimum(split, count - 1)] - site_x,
                             unreachable)
    distance = numpy.minimum(from_left, from_right)
    worst = int(numpy.argmax(distance))
    return int(distance[worst]), int(site_x[worst]), int(site_y[worst])


def decimal_places(units):
    for places in range(7):
        if 10 ** places % units == 0:
            return places
    return 6


def main():
    parser = argparse.ArgumentParser(description="Farthest distance from a row site to the nearest spare of each kind.")
    parser.add_argument("view")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--kinds", default=",".join(KINDS))
    parser.add_argument("--max-um", type=micron_value)
    arguments = parser.parse_args()

    kinds = sorted({kind.strip() for kind in arguments.kinds.split(",")})
    if "" in kinds or TIE in kinds:
        fail(f"bad kind list '{arguments.kinds}'")
    if arguments.max_um is not None and arguments.max_um < 0:
        fail(f"negative bound {arguments.max_um}")

    units, rows = read_rows(arguments.def_file)
    spares = read_view(arguments.view, set(KINDS) | set(kinds), units)
    missing = [kind for kind in kinds if kind not in spares]
    if missing:
        fail(f"{arguments.view} has no spare of kind {', '.join(missing)}")

    site_x, site_y = site_corners(rows)
    levels, level_of_site = numpy.unique(site_y, return_inverse=True)
    scale = Decimal(units)
    places = decimal_places(units)

    def microns(value):
        return f"{Decimal(value) / scale:.{places}f}"

    largest = 0
    over = []
    for kind in kinds:
        distance, x, y = farthest(site_x, site_y, levels, level_of_site, spares[kind])
        print(f"{kind} spares {len(spares[kind])} farthest_um {microns(distance)} at {microns(x)} {microns(y)}")
        largest = max(largest, distance)
        if arguments.max_um is not None and distance > arguments.max_um * scale:
            over.append(f"{kind} {microns(distance)}")
    print(f"farthest_um {microns(largest)}")

    if over:
        fail(f"beyond the bound of {arguments.max_um} um: {', '.join(over)}")


if __name__ == "__main__":
    main()

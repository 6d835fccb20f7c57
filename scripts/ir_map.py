#!/usr/bin/env python3
"""Static IR drop map: the sign-off run's NET.voltage.csv (one row a pin) drawn as a PNG.

usage: ir_map.py NET.voltage.csv NOMINAL_V OUT.png [BIN_UM]

Each square of BIN_UM (default 2 um) takes the worst drop of its pins, from the nominal supply: for VDD the
lowest voltage, for VSS the highest (ground bounce). Colours run from blue (no drop) to red (the worst drop of
the map), and squares without a pin stay black. The worst drop and its place are printed. A row that can't be
read, or a file with no rows, stops the script with exit 1.
"""
import csv
import struct
import sys
import zlib


def read_drops(path, nominal):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: unreadable row {row}")
            drop = nominal - volts if nominal > 0 else volts
            drops.append((x, y, drop))
    if not drops:
        raise SystemExit(f"{path}: no pins")
    return drops


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = max(0.0, min(1.0, fraction)) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    path, nominal, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    step = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
    drops = read_drops(path, nominal)
    width = int(max(x for x, _, _ in drops) / step) + 1
    height = int(max(y for _, y, _ in drops) / step) + 1
    grid = {}
    for x, y, drop in drops:
        key = (int(x / step), int(y / step))
        grid[key] = max(grid.get(key, drop), drop)
    worst = max(drops, key=lambda item: item[2])
    scale = worst[2] if worst[2] > 0 else 1.0
    rows = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            line.extend(colour(grid[(column, row)] / scale) if (column, row) in grid else (0, 0, 0))
        rows.append(line)
    write_png(out, width, height, rows)
    reference = nominal if nominal > 0 else 0.7
    print(f"{path}: worst drop {worst[2] * 1000:.2f} mV ({100 * worst[2] / reference:.3f}% of {reference} V) "
          f"at ({worst[0]:.1f}, {worst[1]:.1f}) um; {len(drops)} pins, {width} x {height} squares of {step} um")


if __name__ == "__main__":
    main()

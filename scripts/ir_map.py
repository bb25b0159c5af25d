"""Draws the static drop of one supply net from sign-off's pin voltages.

Usage: ir_map.py NET.voltage.csv SUPPLY_V ground|power PNG. Each 2 x 2 um bin
shows its worst pin, from no drop (blue) to the worst of the net (red).
"""

import csv
import sys

import numpy

import heat_png

BIN = 2.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def main():
    path, supply, kind, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != COLUMNS:
            sys.exit(f"{path}: header is not {','.join(COLUMNS)}")
        for row in reader:
            if len(row) != len(COLUMNS):
                sys.exit(f"{path}: unparsed line {','.join(row)}")
            voltage = float(row[5])
            drop = supply - voltage if kind == "power" else voltage
            points.append((float(row[3]), float(row[4]), drop, row[0]))
    if not points:
        sys.exit(f"{path}: no pin voltages")

    columns = int(max(x for x, _, _, _ in points) // BIN) + 1
    rows = int(max(y for _, y, _, _ in points) // BIN) + 1
    grid = numpy.zeros((rows, columns))
    for x, y, drop, _ in points:
        row = rows - 1 - int(y // BIN)
        column = int(x // BIN)
        grid[row, column] = max(grid[row, column], drop)

    worst = max(points, key=lambda point: point[2])
    print(f"{len(points)} pins, worst drop {1000 * worst[2]:.1f} mV ({100 * worst[2] / supply:.2f}%) at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f})")
    heat_png.write(picture, grid, 0.0, worst[2], 4)


if __name__ == "__main__":
    main()

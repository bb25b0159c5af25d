"""Counts the detailed router's markers by layer and by area of the die.

Usage: marker_map.py REPORT [PNG]. Bins are 20 x 15 um. The busiest bins are
printed, and the map is written as a PNG when a path is given.
"""

import collections
import re
import sys

import numpy

import heat_png

BIN_X = 20.0
BIN_Y = 15.0
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def main():
    layers = collections.Counter()
    bins = collections.Counter()
    with open(sys.argv[1]) as report:
        for line in report:
            if "bbox" not in line:
                continue
            match = BOX.search(line)
            if match is None:
                sys.exit(f"unparsed marker line: {line.strip()}")
            left, bottom, right, top = (float(value) for value in match.groups()[:4])
            layers[match.group(5)] += 1
            column = int((left + right) / 2 // BIN_X)
            row = int((bottom + top) / 2 // BIN_Y)
            bins[column, row] += 1

    total = sum(layers.values())
    print(f"markers {total}")
    for layer, count in sorted(layers.items()):
        print(f"layer {layer} {count}")
    for (column, row), count in bins.most_common(10):
        print(f"bin x {column * BIN_X:.0f}-{(column + 1) * BIN_X:.0f} y {row * BIN_Y:.0f}-{(row + 1) * BIN_Y:.0f} um: {count}")

    if len(sys.argv) > 2 and total > 0:
        columns = max(column for column, _ in bins) + 1
        rows = max(row for _, row in bins) + 1
        grid = numpy.zeros((rows, columns))
        for (column, row), count in bins.items():
            grid[rows - 1 - row, column] = count
        heat_png.write(sys.argv[2], grid, 0.0, grid.max(), 24)


if __name__ == "__main__":
    main()

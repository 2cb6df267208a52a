#!/usr/bin/env python3
"""Congestion picture from the router's heat map."""

import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import write_png  # noqa: E402

WIDTH = 1400

# Colour stops of the usage scale in percent
STOPS = [
    (0.0, (235, 235, 228)),
    (50.0, (120, 170, 220)),
    (80.0, (90, 190, 90)),
    (95.0, (240, 200, 40)),
    (100.0, (230, 60, 30)),
    (120.0, (120, 0, 0)),
]


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_picture.py MAP.csv OUT.png")
    boxes = []
    with open(sys.argv[1]) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"congestion_picture: unexpected header {header}")
        for row in reader:
            if len(row) != 5:
                sys.exit(f"congestion_picture: unparsed line {row}")
            boxes.append([float(value) for value in row])
    if not boxes:
        sys.exit("congestion_picture: the map is empty")
    print(f"congestion_picture: {len(boxes)} tiles from {sys.argv[1]}")

    # Scale the map's extent to the picture
    area = np.array(boxes)
    x_min, y_min = area[:, 0].min(), area[:, 1].min()
    x_max, y_max = area[:, 2].max(), area[:, 3].max()
    scale = WIDTH / (x_max - x_min)
    height = int(round((y_max - y_min) * scale))
    image = np.full((height, WIDTH, 3), 40, dtype=np.uint8)

    # Paint each tile with north up
    for x0, y0, x1, y1, value in boxes:
        column0 = int((x0 - x_min) * scale)
        column1 = max(column0 + 1, int((x1 - x_min) * scale))
        row0 = height - max(1, int((y1 - y_min) * scale))
        row1 = max(row0 + 1, height - int((y0 - y_min) * scale))
        image[row0:row1, column0:column1] = colour(value)

    usage = area[:, 4]
    print(f"congestion_picture: usage mean {usage.mean():.1f}%, max {usage.max():.1f}%, "
          f"{int((usage > 100.0).sum())} tiles over 100%")
    write_png(sys.argv[2], image)
    print(f"congestion_picture: written {sys.argv[2]}")


if __name__ == "__main__":
    main()

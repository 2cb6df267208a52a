#!/usr/bin/env python3
"""Layout picture: die, pad ring, macros with their pin edges, keep-out and cell density."""

import struct
import sys
import zlib

import numpy as np

WIDTH = 1400
COLOURS = {
    "die": (40, 40, 48),
    "core": (235, 235, 228),
    "pad_filler": (90, 90, 96),
    "In": (70, 120, 210),
    "Out16mA": (235, 140, 40),
    "Vdd": (200, 30, 30),
    "Vss": (20, 120, 50),
    "IOVdd": (240, 120, 170),
    "IOVss": (120, 200, 120),
    "bank": (120, 80, 170),
    "pilot": (40, 150, 150),
    "pins": (250, 220, 30),
    "keepout": (200, 40, 40),
}


def write_png(path, image):
    """Write an RGB array as an 8-bit PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    shapes = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            kind, *box = line.split()
            shapes.append((kind, [int(value) for value in box]))
    die = next(box for kind, box in shapes if kind == "die")
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, WIDTH, 3), dtype=np.uint8)

    # Map a box to pixel bounds with north up
    def pixels(box):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = height - max(1, int((box[3] - die[1]) * scale))
        y1 = height - int((box[1] - die[1]) * scale)
        return max(0, y0), min(height, max(y0 + 1, y1)), max(0, x0), min(WIDTH, x1)

    def fill(box, colour):
        y0, y1, x0, x1 = pixels(box)
        image[y0:y1, x0:x1] = colour

    fill(die, COLOURS["die"])
    core = next(box for kind, box in shapes if kind == "core")
    fill(core, COLOURS["core"])

    # Shade the core by cell density
    density = np.zeros((height, WIDTH))
    for kind, box in shapes:
        if kind == "cell":
            y0, y1, x0, x1 = pixels(box)
            density[y0:y1, x0:x1] += 1.0
    cell_pixels = density > 0
    image[cell_pixels] = (150, 175, 215)

    # Keep-out from the blockage in the northeast corner of the core
    for kind, box in shapes:
        if kind == "blockage" and box[2] == core[2] and box[3] == core[3]:
            y0, y1, x0, x1 = pixels(box)
            image[y0:y1, x0:x1] = (245, 215, 215)
            for offset in range(-(y1 - y0), x1 - x0, 12):
                for row in range(y1 - y0):
                    column = offset + row
                    if 0 <= column < x1 - x0:
                        image[y0 + row, x0 + column] = COLOURS["keepout"]

    # Pads and macros, with a bar on each macro's pin edge
    shapes.sort(key=lambda shape: shape[0] != "pad_filler")
    for kind, box in shapes:
        if kind in COLOURS and kind not in ("die", "core", "keepout", "pins"):
            fill(box, COLOURS[kind])
            if kind not in ("pad_filler",):
                y0, y1, x0, x1 = pixels(box)
                image[y0:y1, x0] = (20, 20, 20)
                image[y0:y1, x1 - 1] = (20, 20, 20)
                image[y0, x0:x1] = (20, 20, 20)
                image[y1 - 1, x0:x1] = (20, 20, 20)
        elif kind in ("pins_top", "pins_bottom"):
            y0, y1, x0, x1 = pixels(box)
            if kind == "pins_top":
                image[y0:y0 + 4, x0:x1] = COLOURS["pins"]
            else:
                image[y1 - 4:y1, x0:x1] = COLOURS["pins"]
    write_png(sys.argv[2], image)


if __name__ == "__main__":
    main()

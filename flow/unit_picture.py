"""Placement pictures for runs/: cells coloured by unit, and the clock trunks.

Reads build/LEVEL/unit_map.csv, written by flow/unit_map.tcl, and writes
runs/LEVEL_units.png and runs/LEVEL_clock.png.
"""
import struct
import sys
import zlib

import numpy

COLOURS = {
    "core": (214, 39, 40), "tracker": (31, 119, 180), "scheduler": (44, 160, 44),
    "dfi": (255, 127, 14), "control": (148, 103, 189), "port": (214, 39, 40),
    "remap": (148, 103, 189), "column": (31, 119, 180), "config": (44, 160, 44),
    "macro": (200, 200, 200), "other": (170, 170, 170),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_line(image, x0, y0, x1, y1, colour, width=2):
    # Manhattan: horizontal first, then vertical, as the trunk legs run
    for xa, ya, xb, yb in ((x0, y0, x1, y0), (x1, y0, x1, y1)):
        xs = sorted((xa, xb))
        ys = sorted((ya, yb))
        image[max(0, ys[0] - width // 2):ys[1] + width // 2 + 1, max(0, xs[0] - width // 2):xs[1] + width // 2 + 1] = colour


def main(level):
    rows = [line.rstrip("\n").split(",") for line in open(f"build/{level}/unit_map.csv")]
    die = [int(value) for value in rows[0][1:5]]
    scale = 800.0 / (die[2] - die[0])
    width = 800
    height = int((die[3] - die[1]) * scale) + 1

    def pixel(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    units = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    clock = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for kind, *box, unit in rows[1:]:
        if kind != "cell":
            continue
        x0, y1 = pixel(int(box[0]), int(box[1]))
        x1, y0 = pixel(int(box[2]), int(box[3]))
        units[y0:y1 + 1, x0:x1 + 1] = COLOURS.get(unit, COLOURS["other"])
        clock[y0:y1 + 1, x0:x1 + 1] = (225, 225, 225) if unit != "macro" else (190, 190, 190)
    for kind, *box, unit in rows[1:]:
        if kind == "trunk":
            xa, ya = pixel(int(box[0]), int(box[1]))
            xb, yb = pixel(int(box[2]), int(box[3]))
            draw_line(clock, xa, ya, xb, yb, (214, 39, 40))
    for kind, *box, unit in rows[1:]:
        if kind == "gate":
            xc, yc = pixel((int(box[0]) + int(box[2])) // 2, (int(box[1]) + int(box[3])) // 2)
            clock[max(0, yc - 5):yc + 6, max(0, xc - 5):xc + 6] = (31, 119, 180)
    write_png(f"runs/{level}_units.png", units)
    write_png(f"runs/{level}_clock.png", clock)


if __name__ == "__main__":
    main(sys.argv[1])

"""Placement picture with the spare cells and the hold buffers marked: python3 recovery_picture.py DEF WIDTH_PX PNG LEF..."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import PHYSICAL, read_def, read_sizes, write_png  # noqa: E402

CELL = (185, 195, 215)
SPARE = (0, 150, 60)
HOLD = (215, 30, 30)
HOLD_NAME = re.compile(r"^hold[0-9]+$")


def main():
    def_path, width, png_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    sizes = read_sizes(sys.argv[4:])
    dbu, die, components, pins = read_def(def_path)
    die_w = max(x for x, _ in die)
    die_h = max(y for _, y in die)
    scale = width / die_w
    height = int(round(die_h * scale))
    pixels = bytearray([255] * (width * height * 3))

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    # Cells first, then the marked ones over them, each at least a 3 by 3 dot so that it shows.
    marked = []
    counts = {"cells": 0, "spare": 0, "hold": 0}
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x1, y1 = x + w * dbu, y + h * dbu
        if w * h > 100:
            for px in range(int(x * scale), int(x1 * scale) + 1):
                for py in range(int(y * scale), int(y1 * scale) + 1):
                    edge = px in (int(x * scale), int(x1 * scale)) or py in (int(y * scale), int(y1 * scale))
                    put(px, py, (60, 60, 60) if edge else (225, 225, 225))
            continue
        for px in range(int(x * scale), int(x1 * scale) + 1):
            for py in range(int(y * scale), int(y1 * scale) + 1):
                put(px, py, CELL)
        counts["cells"] += 1
        if name.startswith("spare_"):
            marked.append(((x + x1) / 2, (y + y1) / 2, SPARE))
            counts["spare"] += 1
        elif HOLD_NAME.match(name):
            marked.append(((x + x1) / 2, (y + y1) / 2, HOLD))
            counts["hold"] += 1
    for x, y, colour in marked:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(int(x * scale) + dx, int(y * scale) + dy, colour)
    outline = die + die[:1]
    for (xa, ya), (xb, yb) in zip(outline, outline[1:]):
        steps = int(max(abs(xb - xa), abs(yb - ya)) * scale) + 1
        for step in range(steps + 1):
            put(int((xa + (xb - xa) * step / steps) * scale), int((ya + (yb - ya) * step / steps) * scale), (0, 0, 0))
    write_png(png_path, width, height, pixels)
    print(f"{counts['cells']} cells, {counts['spare']} spare cells green, {counts['hold']} hold buffers red, "
          f"{width} x {height} pixels")


main()

"""Picture of the area that the ECO changed: python3 area_picture.py DEF WIDTH_PX PNG LEF..."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from unit_picture import PHYSICAL, read_def, read_sizes, write_png  # noqa: E402

GROUPS = [
    ("CLIP flops", lambda name: name.startswith("u_cmd.clip_"), (31, 119, 180)),
    ("clock gate and root buffer", lambda name: name.startswith(("eco_clip_clockgate", "eco_clip_clock")),
     (44, 160, 44)),
    ("decode and limit logic", lambda name: name.startswith("eco_clip_"), (214, 39, 40)),
]
MARGIN_UM = 5.0


def group_of(name):
    for index, (_, test, _) in enumerate(GROUPS):
        if test(name):
            return index
    return None


def main():
    def_path, width, png_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    sizes = read_sizes(sys.argv[4:])
    dbu, _, components, _ = read_def(def_path)

    boxes = []
    for name, master, x, y, orient in components:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((name, master, x, y, x + w * dbu, y + h * dbu))
    added = [box for box in boxes if group_of(box[0]) is not None]
    x0 = min(box[2] for box in added) - MARGIN_UM * dbu
    y0 = min(box[3] for box in added) - MARGIN_UM * dbu
    x1 = max(box[4] for box in added) + MARGIN_UM * dbu
    y1 = max(box[5] for box in added) + MARGIN_UM * dbu
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour, edge):
        left, bottom = int((box[2] - x0) * scale), int((box[3] - y0) * scale)
        right, top = int((box[4] - x0) * scale), int((box[5] - y0) * scale)
        for px in range(max(0, left), min(width, right + 1)):
            for py in range(max(0, bottom), min(height, top + 1)):
                border = px in (left, right) or py in (bottom, top)
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = bytes(edge if border else colour)

    # Release cells in grey, fill cells left white, the new cells in the colour of their group.
    for box in boxes:
        if box in added or box[4] < x0 or box[2] > x1 or box[5] < y0 or box[3] > y1:
            continue
        if PHYSICAL.match(box[1]):
            continue
        fill(box, (215, 215, 215), (160, 160, 160))
    counts = [0] * len(GROUPS)
    for box in added:
        index = group_of(box[0])
        counts[index] += 1
        fill(box, GROUPS[index][2], (0, 0, 0))
    write_png(png_path, width, height, pixels)

    for (name, _, colour), count in zip(GROUPS, counts):
        print(f"{name:30s} rgb{colour}  {count:4d} cells")
    print(f"area {x0 / dbu:.2f} {y0 / dbu:.2f} to {x1 / dbu:.2f} {y1 / dbu:.2f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()

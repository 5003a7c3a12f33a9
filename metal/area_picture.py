import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from unit_picture import PHYSICAL, clean, read_def, read_sizes, write_png  # noqa: E402

# Picture of the area that the metal ECO changed: python3 area_picture.py DEF CHANGES WIDTH_PX PNG LEF...
LAYER_COLOURS = {"M1": (120, 120, 120), "M2": (31, 119, 180), "M3": (44, 160, 44), "M4": (255, 127, 14),
                 "M5": (148, 103, 189)}
USED = (214, 39, 40)
SPARE = (170, 220, 170)
RELEASE = (215, 215, 215)
MARGIN_UM = 12.0  # around the used spares; longer rerouted nets leave the picture


def routed_nets(def_path, names):
    text = open(def_path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        name = clean(match.group(1))
        if name not in names:
            continue
        segments = []
        for path in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            layer = path.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
        wires[name] = segments
    return wires


def main():
    def_path, changes_path, width, png_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    sizes = read_sizes(sys.argv[5:])
    dbu, _, components, _ = read_def(def_path)
    used = {}
    nets = set()
    for line in open(changes_path):
        if not line.strip() or line.startswith(("#", "instance")):
            continue
        fields = line.rstrip("\n").split("\t")
        used[fields[0]] = fields[3]
        for connection in fields[4].split():
            net = connection.split("=", 1)[1]
            if not re.match(r"spare_g\d+_(lo|hi)$", net):
                nets.add(clean(net))
    wires = routed_nets(def_path, nets)

    boxes = []
    for name, master, x, y, orient in components:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((name, master, x, y, x + w * dbu, y + h * dbu))
    xs = [box[2] for box in boxes if box[0] in used] + [box[4] for box in boxes if box[0] in used]
    ys = [box[3] for box in boxes if box[0] in used] + [box[5] for box in boxes if box[0] in used]
    x0, x1 = min(xs) - MARGIN_UM * dbu, max(xs) + MARGIN_UM * dbu
    y0, y1 = min(ys) - MARGIN_UM * dbu, max(ys) + MARGIN_UM * dbu
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def fill(box, colour, edge):
        left, bottom = int((box[2] - x0) * scale), int((box[3] - y0) * scale)
        right, top = int((box[4] - x0) * scale), int((box[5] - y0) * scale)
        for px in range(max(0, left), min(width, right + 1)):
            for py in range(max(0, bottom), min(height, top + 1)):
                paint(px, py, edge if px in (left, right) or py in (bottom, top) else colour)

    # Release cells grey, spare cells left green, used spares red, then the new wiring by layer.
    spares_left = 0
    for box in boxes:
        if box[4] < x0 or box[2] > x1 or box[5] < y0 or box[3] > y1 or PHYSICAL.match(box[1]):
            continue
        if box[0] in used:
            continue
        if box[0].startswith("spare_"):
            fill(box, SPARE, (90, 150, 90))
            spares_left += 1
        else:
            fill(box, RELEASE, (160, 160, 160))
    for box in boxes:
        if box[0] in used:
            fill(box, USED, (0, 0, 0))
    lengths = {}
    for segments in wires.values():
        for layer, start, end in segments:
            colour = LAYER_COLOURS.get(layer, (0, 0, 0))
            lengths[layer] = lengths.get(layer, 0.0) + (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
            sx, sy = (start[0] - x0) * scale, (start[1] - y0) * scale
            ex, ey = (end[0] - x0) * scale, (end[1] - y0) * scale
            steps = int(max(abs(ex - sx), abs(ey - sy))) + 1
            for step in range(steps + 1):
                px = int(round(sx + (ex - sx) * step / steps))
                py = int(round(sy + (ey - sy) * step / steps))
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        paint(px + dx, py + dy, colour)
    write_png(png_path, width, height, pixels)

    print(f"used spares (red)            {len(used):4d}")
    print(f"spares left in view (green)  {spares_left:4d}")
    for layer in sorted(lengths):
        print(f"wire {layer} rgb{LAYER_COLOURS.get(layer, (0, 0, 0))}  {lengths[layer]:7.1f} um on {len(wires)} nets")
    print(f"area {x0 / dbu:.2f} {y0 / dbu:.2f} to {x1 / dbu:.2f} {y1 / dbu:.2f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()

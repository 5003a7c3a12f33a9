"""Placement picture with the registers below each gate ahead of the leaf gates coloured and the gates marked:
python3 gates_picture.py DEF WIDTH_PX PNG LEF..."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import PHYSICAL, read_def, read_sizes, write_png  # noqa: E402

CELL = (205, 210, 222)
GATE = (0, 0, 0)
GATE_NAME = re.compile(r"^u_\w+\.u_\w+_gate\.u_gate$")
BRANCHES = [
    ("coefficient tables", re.compile(r"^u_coeff\.(vert_table|horz_table|vert_written|horz_written)"), (140, 86, 75)),
    ("tile directory slots", re.compile(r"^u_tiledir\.(valid_q|pending_q|retired_q|oldest_q|finished_q|next_q|"
                                        r"tag_tx_q|tag_ty_q|retire_q)"), (255, 127, 14)),
    ("configuration", re.compile(r"^u_cmd\.(origin|step_|width_m1|height_m1|field_q|threshold|shift_q|clip_|"
                                 r"coef_axis_q|coef_phase_q|coef_taps_q)"), (31, 119, 180)),
    ("output ring", re.compile(r"^u_outq\.ring\["), (227, 119, 194)),
    ("fill words", re.compile(r"^u_fill\.fifo_q\["), (120, 160, 20)),
]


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

    # Cells first, the registers of each branch over them, the gates last as 7 by 7 squares.
    counts = {label: 0 for label, _, _ in BRANCHES}
    gates = []
    registers = []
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
        if GATE_NAME.match(name):
            gates.append((name, (x + x1) / 2, (y + y1) / 2))
            continue
        for label, pattern, colour in BRANCHES:
            if pattern.match(name):
                registers.append(((x + x1) / 2, (y + y1) / 2, colour))
                counts[label] += 1
                break
    for x, y, colour in registers:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(int(x * scale) + dx, int(y * scale) + dy, colour)
    for name, x, y in gates:
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                edge = abs(dx) == 3 or abs(dy) == 3
                put(int(x * scale) + dx, int(y * scale) + dy, GATE if edge else (255, 255, 0))
    outline = die + die[:1]
    for (xa, ya), (xb, yb) in zip(outline, outline[1:]):
        steps = int(max(abs(xb - xa), abs(yb - ya)) * scale) + 1
        for step in range(steps + 1):
            put(int((xa + (xb - xa) * step / steps) * scale), int((ya + (yb - ya) * step / steps) * scale), (0, 0, 0))
    write_png(png_path, width, height, pixels)
    print(", ".join(f"{label} {counts[label]}" for label, _, _ in BRANCHES) +
          f"; {len(gates)} gates marked ({', '.join(name for name, _, _ in sorted(gates))}), {width} x {height} pixels")


main()

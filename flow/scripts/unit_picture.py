"""Placement picture with the cells coloured by unit: python3 unit_picture.py DEF NETLIST WIDTH_PX PNG LEF..."""
import collections
import re
import struct
import sys
import zlib

UNITS = [
    ("command, address and coordinate", ("u_cmd", "u_agen", "u_coord"), (31, 119, 180)),
    ("tile directory and scheduler", ("u_tiledir", "u_banksched"), (255, 127, 14)),
    ("operand select", ("u_operand",), (44, 160, 44)),
    ("motion and blend", ("u_motion", "u_vtblend"), (214, 39, 40)),
    ("filters", ("u_vfilter", "u_hfilter"), (148, 103, 189)),
    ("coefficients", ("u_coeff",), (140, 86, 75)),
    ("output queue", ("u_outq",), (227, 119, 194)),
    ("fill and credit FIFOs", ("u_fill", "u_credit"), (188, 189, 34)),
    ("clock tree, clock mux and resets", ("clkbuf", "clockgate", "u_clock", "u_comp_rst", "u_fab_rst"),
     (90, 90, 90)),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BIG_NET = 64  # clocks, resets and stall enables join too much to tell a unit


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def clean(name):
    return name.replace("\\", "").strip()


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    dbu = 1000
    die = []
    components = []
    pins = []
    section = None
    pending = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     pending)
                    if match:
                        components.append((clean(match.group(1)), match.group(2), int(match.group(3)),
                                           int(match.group(4)), match.group(5)))
                    pending = ""
            elif section == "PINS":
                if words[0] == "-":
                    signal = "USE SIGNAL" in line
                elif signal and "PLACED" in line:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    pins.append((numbers[0], numbers[1]))
    return dbu, die, components, pins


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    connections = collections.defaultdict(list)
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        instance = clean(match.group(2))
        for net in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                connections[clean(net)].append(instance)
    return connections


def label_cells(names, connections):
    labels = {name: unit_of(name) for name in names}
    neighbours = collections.defaultdict(list)
    for net, instances in connections.items():
        if len(instances) <= BIG_NET:
            for instance in instances:
                neighbours[instance].append(net)
    # The clock tree joins every unit, so its cells pass on no label.
    clock = len(UNITS) - 1
    queue = collections.deque(name for name, label in labels.items() if label not in (None, clock))
    while queue:
        name = queue.popleft()
        for net in neighbours[name]:
            for other in connections[net]:
                if other in labels and labels[other] is None:
                    labels[other] = labels[name]
                    queue.append(other)
    return labels


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    def_path, netlist_path, width, png_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    sizes = read_sizes(sys.argv[5:])
    dbu, die, components, pins = read_def(def_path)
    die_w = max(x for x, _ in die)
    die_h = max(y for _, y in die)
    notch_x = sorted({x for x, _ in die})[1]
    notch_y = sorted({y for _, y in die})[1]
    scale = width / die_w
    height = int(round(die_h * scale))

    cells = [component for component in components if not PHYSICAL.match(component[1])]
    labels = label_cells([cell[0] for cell in cells], read_netlist(netlist_path))
    area = collections.defaultdict(lambda: [0.0] * (len(UNITS) + 1))
    macros = []
    for name, master, x, y, orient in cells:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x1, y1 = x + w * dbu, y + h * dbu
        if w * h > 100:
            macros.append((x, y, x1, y1))
            continue
        label = labels.get(name)
        slot = len(UNITS) if label is None else label
        for px in range(int(x * scale), int(x1 * scale) + 1):
            for py in range(int(y * scale), int(y1 * scale) + 1):
                overlap = (max(0.0, min(x1, (px + 1) / scale) - max(x, px / scale))
                           * max(0.0, min(y1, (py + 1) / scale) - max(y, py / scale)))
                if overlap > 0:
                    area[px, py][slot] += overlap

    # Rows run from the north edge down in the image.
    pixels = bytearray([255] * (width * height * 3))

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    pixel_area = (1 / scale) ** 2
    for (px, py), shares in area.items():
        total = sum(shares)
        best = max(range(len(shares)), key=lambda index: shares[index])
        colour = UNITS[best][2] if best < len(UNITS) else (170, 170, 170)
        strength = min(1.0, total / pixel_area / 0.4)
        put(px, py, [int(255 - (255 - channel) * strength) for channel in colour])
    for px in range(int(notch_x * scale), width):
        for py in range(int(notch_y * scale), height):
            if (px + py) % 8 == 0:
                put(px, py, (200, 200, 200))
    for x0, y0, x1, y1 in macros:
        for px in range(int(x0 * scale), int(x1 * scale) + 1):
            for py in range(int(y0 * scale), int(y1 * scale) + 1):
                edge = px in (int(x0 * scale), int(x1 * scale)) or py in (int(y0 * scale), int(y1 * scale))
                put(px, py, (60, 60, 60) if edge else (205, 205, 205))
    outline = die + die[:1]
    for (xa, ya), (xb, yb) in zip(outline, outline[1:]):
        steps = int(max(abs(xb - xa), abs(yb - ya)) * scale) + 1
        for step in range(steps + 1):
            put(int((xa + (xb - xa) * step / steps) * scale), int((ya + (yb - ya) * step / steps) * scale), (0, 0, 0))
    for x, y in pins:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(int(x * scale) + dx, int(y * scale) + dy, (0, 0, 0))
    write_png(png_path, width, height, pixels)

    counts = collections.Counter(labels.values())
    for index, (name, _, colour) in enumerate(UNITS):
        print(f"{name:36s} rgb{colour}  {counts.get(index, 0):6d} cells")
    print(f"{'no unit found':36s} grey        {counts.get(None, 0):6d} cells")
    print(f"{width} x {height} pixels, {len(macros)} macros, {len(pins)} signal pins")


if __name__ == "__main__":
    main()

"""Placement picture coloured by unit or by VT flavour: python3 unit_picture.py [--flavour LIB_DIR] DEF NETLIST WIDTH_PX PNG LEF..."""
import collections
import glob
import gzip
import os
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
FLAVOURS = [("RVT", "R", (160, 180, 210)), ("LVT", "L", (255, 140, 0)), ("SLVT", "SL", (215, 25, 28))]
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TYPICAL_LIBS = "asap7sc7p5t_*_{}_TT_nldm_*.lib*"
POWER_SCALE = {"m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3, "f": 1e-6, "": 1e9}


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def clean(name):
    return name.replace("\\", "").strip()


def fail(message):
    print(f"unit_picture.py: {message}", file=sys.stderr)
    sys.exit(2)


def flavour_of(master):
    match = FLAVOUR_SUFFIX.search(master)
    if not match:
        return None
    return [suffix for _, suffix, _ in FLAVOURS].index(match.group(1))


def read_leakage(lib_dir):
    leakage = {}
    units = set()
    for name, _, _ in FLAVOURS:
        paths = sorted(glob.glob(os.path.join(lib_dir, TYPICAL_LIBS.format(name))))
        if not paths:
            fail(f"no typical {name} library in {lib_dir}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?)W', text)
            if not unit:
                fail(f"no leakage_power_unit in {path}")
            units.add(unit.group(1) + unit.group(2) + "W")
            scale = float(unit.group(1)) * POWER_SCALE[unit.group(2)]
            starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
            for start, end in zip(starts, starts[1:] + [None]):
                body = text[start.end():end.start() if end else len(text)]
                total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
                if total:
                    leakage[start.group(1)] = float(total.group(1)) * scale
                    continue

                # These libraries give no cell_leakage_power. Their leakage_power groups without a when condition
                # hold the average over the states, one per supply pin.
                average = [group for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                           if "when" not in group]
                if average:
                    leakage[start.group(1)] = scale * sum(
                        float(re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group).group(1)) for group in average)
    return leakage, sorted(units)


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
                elif signal and ("PLACED" in line or "FIXED" in line):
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


def check_flavours(cells, sizes, leakage):
    unknown = set()
    missing = set()
    for _, master, _, _, _ in cells:
        w, h = sizes[master]
        if w * h > 100:
            continue
        if flavour_of(master) is None:
            unknown.add(master)
        elif master not in leakage:
            missing.add(master)
    if unknown:
        fail(f"no threshold-voltage flavour for {len(unknown)} masters: {' '.join(sorted(unknown)[:10])}")
    if missing:
        fail(f"no typical leakage for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")


def print_flavours(cells, sizes, labels, leakage, units):
    counts = collections.defaultdict(lambda: [0] * len(FLAVOURS))
    power = collections.defaultdict(lambda: [0.0] * len(FLAVOURS))
    for name, master, _, _, _ in cells:
        w, h = sizes[master]
        if w * h > 100:
            continue
        flavour = flavour_of(master)
        for row in (labels.get(name), "total"):
            counts[row][flavour] += 1
            power[row][flavour] += leakage[master]

    names = [name for name, _, _ in FLAVOURS]
    print("  ".join(f"{name} rgb{colour}" for name, _, colour in FLAVOURS))
    print(f"leakage in nW at the typical corner, from libraries in {', '.join(units)}")
    print(f"{'unit':36s}" + "".join(f"{name:>8s}" for name in names) + f"{'SLVT %':>8s}"
          + "".join(f"{name + ' nW':>12s}" for name in names) + f"{'total nW':>12s}")
    rows = [(name, index) for index, (name, _, _) in enumerate(UNITS)] + [("no unit found", None), ("total", "total")]
    for name, row in rows:
        share = 100 * counts[row][2] / max(1, sum(counts[row]))
        print(f"{name:36s}" + "".join(f"{count:8d}" for count in counts[row]) + f"{share:7.1f}%"
              + "".join(f"{value:12.1f}" for value in power[row]) + f"{sum(power[row]):12.1f}")


def main():
    arguments = sys.argv[1:]
    lib_dir = None
    if arguments and arguments[0] == "--flavour":
        lib_dir, arguments = arguments[1], arguments[2:]
    def_path, netlist_path, width, png_path = arguments[0], arguments[1], int(arguments[2]), arguments[3]
    sizes = read_sizes(arguments[4:])
    dbu, die, components, pins = read_def(def_path)
    die_w = max(x for x, _ in die)
    die_h = max(y for _, y in die)
    notch_x = sorted({x for x, _ in die})[1]
    notch_y = sorted({y for _, y in die})[1]
    scale = width / die_w
    height = int(round(die_h * scale))

    cells = [component for component in components if not PHYSICAL.match(component[1])]
    labels = label_cells([cell[0] for cell in cells], read_netlist(netlist_path))
    if lib_dir:
        leakage, units = read_leakage(lib_dir)
        check_flavours(cells, sizes, leakage)
        colours = [colour for _, _, colour in FLAVOURS]
    else:
        colours = [colour for _, _, colour in UNITS] + [(170, 170, 170)]

    area = collections.defaultdict(lambda: [0.0] * len(colours))
    macros = []
    for name, master, x, y, orient in cells:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x1, y1 = x + w * dbu, y + h * dbu
        if w * h > 100:
            macros.append((x, y, x1, y1))
            continue
        if lib_dir:
            slot = flavour_of(master)
        else:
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
        strength = min(1.0, total / pixel_area / 0.4)
        put(px, py, [int(255 - (255 - channel) * strength) for channel in colours[best]])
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

    if lib_dir:
        print_flavours(cells, sizes, labels, leakage, units)
    else:
        counts = collections.Counter(labels.values())
        for index, (name, _, colour) in enumerate(UNITS):
            print(f"{name:36s} rgb{colour}  {counts.get(index, 0):6d} cells")
        print(f"{'no unit found':36s} grey        {counts.get(None, 0):6d} cells")
    print(f"{width} x {height} pixels, {len(macros)} macros, {len(pins)} signal pins")


if __name__ == "__main__":
    main()

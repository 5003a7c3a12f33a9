"""Where the idle floor goes: power by clock-network level and by register class, and each clock gate's open
cycles, on a final layout with the power sessions of scripts/recovery_report.sh.

The clock network is split at the clock gates: the trunk is every clock buffer between a root and the first gate
or flop, the gates are the gate cells themselves, and the leaf buffers are the clock buffers behind a gate. Flops
are split into those behind a gate and the ungated ones by class of register name. A gate's open cycles are half
the toggles of its gated clock in each run's activity file, against half the toggles of the clock that feeds it.

Usage: floor_report.py --netlist FINAL.v --power RECOVERY_DIR --saif SAIF_DIR --out REPORT.txt [--gates GATES.tsv]
"""
import argparse
import collections
import csv
import re
import sys

RUNS = ("idle", "quarter", "workload")
PARASITICS = (("estimate", "placement estimates, the own check's netlist and DEF"),
              ("extracted", "extracted typical SPEF, the final DEF"))
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
SPARE = re.compile(r"^spare")
CLOCK_MUX = re.compile(r"^u_\w*clock_mux\.|^u_fclk_mux\.|^u_clk_mux\.")
CLOCK_PINS = {"CLK"}
# Ungated flops by class of register name, first match wins.
CLASSES = (
    ("synchronizer stages", re.compile(r"(^|\.)u_\w*sync\w*\.stage\d_q|u_(comp|fab)_rst")),
    ("Gray pointers", re.compile(r"gray")),
    ("pointers", re.compile(r"pointer|ptr|slot")),
    ("counters", re.compile(r"count|occ_q|infl_q|beat_q|wait_q")),
    ("valid bits", re.compile(r"valid|_push|_pop|ready_q|enable_q|read_q|write_q|pending_q|retired_q")),
    ("other flags", re.compile(r".")),
)
GROUPS = ("trunk", "clock gates", "leaf buffers", "gated flops", "ungated flops", "other logic")


def fail(message):
    print(f"floor_report: FAIL cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def clean(name):
    return name.lstrip("\\").strip()


def register_of(name):
    """The register's RTL name, without bit index or the synthesis suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"_reg\b.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def read_netlist(path):
    """Instances with their master and pin connections, from a flat gate-level netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)) if net}
        cells[clean(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def clock_structure(cells):
    """Trunk buffers, gates, leaf buffers and, for each gate, the flops and leaf buffers behind it."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "A1", "B1"):
                loads[net].append((name, pin))
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    gates = {name for name, (master, _) in cells.items() if GATE.match(master)}
    flops = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}

    def walk(net):
        """Buffers and sinks reached from a net through clock buffers alone."""
        buffers, sinks = [], []
        queue = collections.deque([net])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, ()):
                master, pins = cells[name]
                if pin == "CLK" and (name in flops or name in gates):
                    sinks.append(name)
                elif pin == "A" and BUFFER_OR_INVERTER.match(master) and name.startswith("clk"):
                    buffers.append(name)
                    queue.append(pins.get("Y"))
        return buffers, sinks

    behind = {}
    leaf = set()
    for gate in gates:
        buffers, sinks = walk(cells[gate][1].get("GCLK"))
        behind[gate] = (buffers, sinks)
        leaf.update(buffers)
    trunk = {name for name, (master, _) in cells.items()
             if name.startswith("clk") and BUFFER_OR_INVERTER.match(master) and name not in leaf}
    trunk.update(name for name in cells if CLOCK_MUX.match(name))
    gated = {sink for _, sinks in behind.values() for sink in sinks if sink in flops}

    # The clock of each gate: its clock pin is followed back through buffers and gates to a port or the fabric
    # clock's multiplexer.
    roots = {}
    for gate in gates:
        net = cells[gate][1].get("CLK")
        root = "clk"
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                root = net
                break
            if re.match(r"^u_fclk_mux\.", driver):
                root = "fclk"
                break
            master, pins = cells[driver]
            net = pins.get("A") if BUFFER_OR_INVERTER.match(master) else pins.get("CLK")
        roots[gate] = root
    return trunk, gates, leaf, behind, flops, gated, roots


def read_power(path):
    rows = {}
    try:
        with open(path) as file:
            reader = csv.reader(file, delimiter="\t")
            if next(reader, None) != ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has no instance power header")
            for fields in reader:
                if len(fields) != 6:
                    fail(f"{path}: line not understood: {' '.join(fields)}")
                rows[clean(fields[0])] = tuple(1000 * float(value) for value in fields[2:])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except ValueError as error:
        fail(f"{path}: figure not understood: {error}")
    if not rows:
        fail(f"no instance in {path}")
    return rows


def read_toggles(path, nets):
    """Toggle counts of the given nets at the design's scope of an activity file."""
    counts = {}
    pattern = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)")
    try:
        with open(path) as file:
            for line in file:
                match = pattern.match(line.strip())
                if match:
                    net = clean(match.group(1).replace("\\", ""))
                    if net in nets:
                        counts[net] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    missing = sorted(nets - set(counts))
    if missing:
        fail(f"{len(missing)} clock nets not in {path}, such as {missing[0]}")
    return counts


def flop_class(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return CLASSES[-1][0]


def unit_of(names):
    units = collections.Counter(name.split(".")[0] for name in names if name.startswith("u_"))
    return units.most_common(1)[0][0] if units else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    trunk, gates, leaf, behind, flops, gated, gate_clocks = clock_structure(cells)
    if not gates:
        fail(f"no clock gate in {args.netlist}")
    # Spare flops have their clock tied off and belong to no group.
    spares = {name for name in flops if SPARE.match(name)}
    ungated = flops - gated - spares
    macros = {name for name, (master, _) in cells.items() if MACRO.match(master)}

    def group(name):
        if name in trunk:
            return "trunk"
        if name in gates:
            return "clock gates"
        if name in leaf:
            return "leaf buffers"
        if name in gated:
            return "gated flops"
        if name in ungated:
            return "ungated flops"
        return "other logic"

    lines = [f"Idle floor of {args.netlist}", "",
             f"{len(trunk)} trunk cells (clock buffers before the first gate, and the clock multiplexers), "
             f"{len(gates)} clock gates, {len(leaf)} leaf buffers behind them, {len(gated)} gated and "
             f"{len(ungated)} ungated flops; the banks and {len(spares)} spare flops are left out.", ""]

    # POWER BY GROUP
    power = {(p, run): read_power(f"{args.power}/{p}/{run}.tsv") for p, _ in PARASITICS for run in RUNS}
    for parasitics, title in PARASITICS:
        lines.append(f"Power by group, {title}, mW")
        lines.append(f"{'':28s}" + "".join(f"{run:>12s}" for run in RUNS))
        sums = {run: collections.Counter() for run in RUNS}
        leak = {run: 0.0 for run in RUNS}
        classes = {run: collections.Counter() for run in RUNS}
        for run in RUNS:
            for name, (internal, switching, leakage, total) in power[(parasitics, run)].items():
                if name in macros or name in spares:
                    continue
                sums[run][group(name)] += total - leakage
                leak[run] += leakage
                if name in ungated:
                    classes[run][flop_class(name)] += total - leakage
        for label in GROUPS:
            lines.append(f"{label:28s}" + "".join(f"{sums[run][label]:12.3f}" for run in RUNS))
        lines.append(f"{'leakage (all cells)':28s}" + "".join(f"{leak[run]:12.3f}" for run in RUNS))
        lines.append(f"{'total':28s}" + "".join(f"{sum(sums[run].values()) + leak[run]:12.3f}" for run in RUNS))
        lines.append("ungated flops by class, without leakage")
        counts = collections.Counter(flop_class(name) for name in ungated)
        for label, _ in CLASSES:
            text = f"  {label} ({counts[label]})"
            lines.append(f"{text:28s}" + "".join(f"{classes[run][label]:12.3f}" for run in RUNS))
        lines.append("")

    # OPEN CYCLES
    nets = {cells[gate][1]["GCLK"] for gate in gates}
    for net in ("clk", "fclk"):
        nets.add(net)
    toggles = {run: read_toggles(f"{args.saif}/{run}.saif", nets) for run in RUNS}
    cycles = {run: toggles[run]["clk"] / 2 for run in RUNS}
    fabric_cycles = {run: toggles[run]["fclk"] / 2 for run in RUNS}
    lines.append("Clock cycles of clk by run: " + ", ".join(f"{run} {cycles[run]:.0f}" for run in RUNS))
    lines.append("Clock cycles of fclk by run: " + ", ".join(f"{run} {fabric_cycles[run]:.0f}" for run in RUNS))
    lines.append("")
    rows = []
    for gate in sorted(gates, key=lambda g: (unit_of(behind[g][1]), g)):
        buffers, sinks = behind[gate]
        sink_flops = [s for s in sinks if s in flops]
        registers = collections.Counter(register_of(s) for s in sink_flops)
        opens = [toggles[run][cells[gate][1]["GCLK"]] / 2 for run in RUNS]
        base = fabric_cycles if gate_clocks[gate] == "fclk" else cycles
        share = [100 * o / base[run] if base[run] else 0 for o, run in zip(opens, RUNS)]
        extracted = [sum(power[("extracted", run)].get(n, (0, 0, 0, 0))[3] for n in [gate] + buffers)
                     for run in RUNS]
        rows.append((gate, unit_of(sink_flops), len(sink_flops), len(buffers), opens, share, extracted,
                     registers.most_common(2), gate_clocks[gate]))
    lines.append("Clock gates: flops and leaf buffers behind each, open cycles by run (share of its clock's cycles), "
                 "and the extracted power of the gate and its leaf buffers in mW")
    lines.append(f"{'gate':22s} {'clock':5s} {'unit':12s} {'flops':>5s} {'bufs':>4s} " +
                 " ".join(f"{run + ' open':>16s}" for run in RUNS) + " " +
                 " ".join(f"{run[:4] + ' mW':>8s}" for run in RUNS) + "  registers")
    by_unit = collections.defaultdict(lambda: [0, 0, [0.0] * 3, [0.0] * 3])
    for gate, unit, nflops, nbuf, opens, share, extracted, registers, root in rows:
        lines.append(f"{gate:22s} {root:5s} {unit:12s} {nflops:5d} {nbuf:4d} " +
                     " ".join(f"{o:8.0f} ({s:5.1f}%)" for o, s in zip(opens, share)) + " " +
                     " ".join(f"{e:8.4f}" for e in extracted) + "  " +
                     ", ".join(f"{r} ({c})" for r, c in registers))
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += nflops
        for i in range(3):
            entry[2][i] += share[i] * nflops
            entry[3][i] += extracted[i]
    lines.append("")
    lines.append("By unit: gates, flops behind them, flop-weighted open share by run, and the extracted power "
                 "of the gates and leaf buffers")
    for unit, (ngates, nflops, weighted, extracted) in sorted(by_unit.items()):
        lines.append(f"{unit:12s} {ngates:4d} {nflops:6d} " +
                     " ".join(f"{w / max(1, nflops):6.1f}%" for w in weighted)
                     + " " + " ".join(f"{e:8.4f}" for e in extracted))
    lines.append("")
    lines.append("Ungated flops by register")
    registers = collections.Counter((flop_class(n), register_of(n)) for n in ungated)
    for (label, register), count in sorted(registers.items()):
        lines.append(f"  {label:22s} {register} ({count})")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    if args.gates:
        with open(args.gates, "w") as file:
            file.write("gate\tclock\tunit\tflops\tleaf_buffers\t" + "\t".join(f"{run}_open" for run in RUNS) + "\t" +
                       "\t".join(f"{run}_open_pct" for run in RUNS) + "\n")
            for gate, unit, nflops, nbuf, opens, share, extracted, registers, root in rows:
                file.write(f"{gate}\t{root}\t{unit}\t{nflops}\t{nbuf}\t" + "\t".join(f"{o:.0f}" for o in opens) + "\t" +
                           "\t".join(f"{p:.1f}" for p in share) + "\n")
    print(f"floor_report: {len(gates)} gates, {len(trunk)} trunk cells, {len(ungated)} ungated flops; see {args.out}")


if __name__ == "__main__":
    main()

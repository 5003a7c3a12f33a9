import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from unit_picture import PHYSICAL, UNITS, clean, label_cells, read_netlist, read_sizes  # noqa: E402

RUNS = ("idle", "quarter", "workload")
PARASITICS = (("estimate", "placement estimates, the own check's netlist and DEF"),
              ("extracted", "extracted typical SPEF, the final DEF"))
GROUPS = ("clock network", "registers", "hold buffers", "set-up repair", "other logic")
KINDS = ("flops", "clock gates", "clock buffers", "hold buffers", "set-up repair", "inverters", "other logic")
UNIT_NAMES = [name for name, _, _ in UNITS] + ["no unit found"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
HOLD = re.compile(r"^hold\d+$")
REBUFFER = re.compile(r"^rebuffer\d+$")
MACRO = re.compile(r"^fakeram")
TOLERANCE_PCT = 0.5
HOLD_MARGIN_PS = 10.0


def fail(message):
    print(f"recovery_report: FAIL cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def need(path):
    if not path or not os.path.isfile(path):
        fail(f"no file {path}")
    return path


# LAYOUT
# Components and the cells that drive a clock net, read from one DEF.
def read_layout(path):
    components = {}
    clock_drivers = set()
    section = None
    statement = ""
    with open(need(path)) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    if match:
                        components[clean(match.group(1))] = match.group(2)
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement and "+ ROUTED" not in statement:
                    statement += line
                if statement and ("+" in line or line.rstrip().endswith(";")):
                    head = statement.split("+", 1)[0]
                    if "+ USE CLOCK" in statement:
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            if pin == "Y":
                                clock_drivers.add(clean(inst))
                    if "+ USE" in statement or line.rstrip().endswith(";"):
                        statement = "" if line.rstrip().endswith(";") else statement
    if not components:
        fail(f"no components in {path}")
    return components, clock_drivers


def group_of(name, master, clock_drivers):
    if master.startswith("ICG") or (name in clock_drivers and BUFFER_OR_INVERTER.match(master)):
        return "clock network"
    if SEQUENTIAL.match(master):
        return "registers"
    if HOLD.match(name):
        return "hold buffers"
    if REBUFFER.match(name):
        return "set-up repair"
    return "other logic"


def kind_of(name, master, clock_drivers):
    if master.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(master):
        return "flops"
    if name in clock_drivers and BUFFER_OR_INVERTER.match(master):
        return "clock buffers"
    if HOLD.match(name):
        return "hold buffers"
    if REBUFFER.match(name):
        return "set-up repair"
    if INVERTER.match(master):
        return "inverters"
    return "other logic"


def unit_name(labels, name):
    label = labels.get(name)
    return UNIT_NAMES[-1] if label is None else UNIT_NAMES[label]


# POWER
def read_instance_power(path):
    rows = {}
    with open(need(path)) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has no instance power header")
        for fields in reader:
            if len(fields) != 6:
                fail(f"{path}: line not understood: {' '.join(fields)}")
            try:
                rows[fields[0]] = (fields[1], *(1000 * float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path}: figure not understood: {' '.join(fields)}")
    if not rows:
        fail(f"no instance in {path}")
    return rows


def read_session_total(path):
    figures = {}
    for line in open(need(path)):
        words = line.split()
        if len(words) == 5 and words[0] in ("total", "macro", "pad"):
            figures[words[0]] = 1000 * float(words[4])
    if set(figures) != {"total", "macro", "pad"}:
        fail(f"no total, macro and pad figures in {path}")
    return figures["total"] - figures["macro"] - figures["pad"]


def read_check_figures(path):
    figures = {}
    for line in open(need(path)):
        words = line.split()
        if len(words) >= 2 and words[0] in RUNS:
            figures[words[0]] = float(words[1])
    if set(figures) != set(RUNS):
        fail(f"no figure for every run in {path}")
    return figures


def read_extracted_figures(path):
    figures = {}
    for line in open(need(path)):
        match = re.match(r"^(\w+)\s+standard cells\s+\S+\s+\S+\s+\S+\s+([\d.]+)\s*$", line)
        if match and match.group(1) in RUNS:
            figures[match.group(1)] = float(match.group(2))
    if set(figures) != set(RUNS):
        fail(f"no standard-cell figure for every run in {path}")
    return figures


def power_tables(power_dir, components, clock_drivers, labels):
    tables = {}
    for parasitics, _ in PARASITICS:
        for run in RUNS:
            rows = read_instance_power(os.path.join(power_dir, parasitics, f"{run}.tsv"))
            table = collections.defaultdict(float)
            leakage = collections.defaultdict(float)
            for name, (master, _, _, leak, total) in rows.items():
                if MACRO.match(master):
                    continue
                if name not in components:
                    fail(f"instance {name} of the power session is not in the layout")
                unit = unit_name(labels, name)
                group = group_of(name, master, clock_drivers)
                for key in ((unit, group), (unit, "total"), ("total", group), ("total", "total")):
                    table[key] += total
                    leakage[key] += leak
            session = read_session_total(os.path.join(power_dir, parasitics, f"{run}.power"))
            tables[parasitics, run] = (table, leakage, session)
    return tables


def format_table(title, rows, columns, cell, widths=(34, 15), digits=3):
    lines = [title, f"{'':{widths[0]}s}" + "".join(f"{column:>{widths[1]}s}" for column in columns)]
    for row in rows:
        lines.append(f"{row:{widths[0]}s}" + "".join(
            f"{cell(row, column):{widths[1]}.{digits}f}" if isinstance(cell(row, column), float)
            else f"{cell(row, column):>{widths[1]}}" for column in columns))
    return lines


def power_section(tables, check_figures, extracted_figures):
    lines = ["POWER", ""]
    rows = UNIT_NAMES + ["total"]
    columns = list(GROUPS) + ["total", "leakage"]
    for parasitics, description in PARASITICS:
        for run in RUNS:
            table, leakage, _ = tables[parasitics, run]
            lines += format_table(
                f"{run} run, {description}, mW", rows, columns,
                lambda row, column: leakage[row, "total"] if column == "leakage" else table[row, column])
            lines.append("")

    lines.append("Standard-cell totals against the power check and the power report, mW")
    lines.append(f"{'parasitics':11s}{'run':10s}{'cells sum':>11s}{'session':>11s}{'reference':>11s}{'off':>9s}")
    references = {"estimate": check_figures, "extracted": extracted_figures}
    mismatches = 0
    for parasitics, _ in PARASITICS:
        for run in RUNS:
            table, _, session = tables[parasitics, run]
            reference = references[parasitics][run]
            off = 100 * (table["total", "total"] - reference) / reference
            if abs(off) > TOLERANCE_PCT:
                mismatches += 1
            lines.append(f"{parasitics:11s}{run:10s}{table['total', 'total']:11.4f}{session:11.4f}{reference:11.4f}"
                         f"{off:8.2f}%")
    lines.append(f"{mismatches} of 6 totals off by more than {TOLERANCE_PCT}%")
    lines.append("")

    # Quarter-load excess
    lines.append("Quarter-load excess: quarter - (idle + (workload - idle) / 4), mW")
    for parasitics, description in PARASITICS:
        idle, quarter, workload = (tables[parasitics, run][0] for run in RUNS)

        def excess(row, column):
            return quarter[row, column] - (idle[row, column] + (workload[row, column] - idle[row, column]) / 4)
        lines += format_table(f"{description}", rows, list(GROUPS) + ["total"], excess)
        ranked = sorted(((excess(row, column), row, column) for row in UNIT_NAMES for column in GROUPS), reverse=True)
        lines.append("largest: " + ", ".join(f"{row} / {column} {value:.3f}" for value, row, column in ranked[:5]))
        lines.append("")
    return lines, mismatches


# AREA
def area_section(components, clock_drivers, labels, sizes):
    area = collections.defaultdict(float)
    count = collections.Counter()
    for name, master in components.items():
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        if master not in sizes:
            fail(f"no size for master {master}")
        width, height = sizes[master]
        unit = unit_name(labels, name)
        kind = kind_of(name, master, clock_drivers)
        for key in ((unit, kind), (unit, "total"), ("total", kind), ("total", "total")):
            area[key] += width * height
            count[key] += 1
    rows = UNIT_NAMES + ["total"]
    columns = list(KINDS) + ["total"]
    lines = ["AREA", ""]
    lines += format_table("Cell area by unit and kind, um2 (taps, fill and banks left out)", rows, columns,
                          lambda row, column: area[row, column], digits=1)
    lines.append("")
    lines += format_table("Cells by unit and kind", rows, columns, lambda row, column: count[row, column])
    lines.append("")
    return lines, area["total", "total"], count["total", "total"]


def read_cell_summary(path):
    for line in open(need(path)):
        match = re.match(r"^cells, no taps\s+(\d+)\s+([\d.]+) um2", line)
        if match:
            return float(match.group(2)), int(match.group(1))
    fail(f"no line of cells without taps in {path}")


# HOLD BUFFERS
def read_tsv(path, header):
    with open(need(path)) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != header:
            fail(f"{path} has not the header {' '.join(header)}")
        rows = list(reader)
    return rows


def hold_names(path):
    names = set()
    with open(need(path)) as file:
        section = False
        for line in file:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(hold\d+)\s", line)
                if match:
                    names.add(match.group(1))
    if not section:
        fail(f"no components in {path}")
    return names


def read_signoff_hold(path):
    slacks = {}
    for line in open(need(path)):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) < 7:
            fail(f"{path}: hold line not understood: {line.strip()}")
        try:
            slack = 1000 * float(fields[4])
        except ValueError:
            fail(f"{path}: hold slack not understood: {line.strip()}")
        end = fields[5]
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"no hold line in {path}")
    return slacks


def hold_section(args, labels):
    lines = ["HOLD BUFFERS", ""]
    stage_paths = dict(zip(("cts", "route", "final"), args.stages))
    stages = {stage: hold_names(path) for stage, path in stage_paths.items()}
    layout_names = hold_names(args.layout)
    # Ends reached in either mode
    served_by = collections.defaultdict(set)
    for mode in ("func", "shift"):
        for row in read_tsv(os.path.join(args.hold, f"buffers_{mode}.tsv"), ["buffer", "master", "ends"]):
            served_by[row["buffer"]].update(end for end in row["ends"].split(",") if end)
    if set(served_by) != layout_names:
        fail("the timing session's hold buffers differ from the layout's")
    buffers = [{"buffer": name, "ends": ",".join(sorted(ends))} for name, ends in sorted(served_by.items())]

    def stage_of(name):
        if name in stages["cts"]:
            return "cts"
        if name in stages["route"]:
            return "route"
        if name in stages["final"]:
            return "final"
        return "later"

    lines.append("Hold buffers by stage (names compared in the stage DEFs)")
    lines.append(f"  present after cts        {len(stages['cts']):6d}")
    lines.append(f"  added at route           {len(stages['route'] - stages['cts']):6d}"
                 f"   (removed {len(stages['cts'] - stages['route'])})")
    lines.append(f"  added at final           {len(stages['final'] - stages['route']):6d}"
                 f"   (removed {len(stages['route'] - stages['final'])})")
    lines.append(f"  in the reported layout   {len(layout_names):6d}"
                 f"   ({len(layout_names - stages['final'])} not in the stage DEFs,"
                 f" {len(stages['final'] - layout_names)} gone)")
    lines.append("")

    # Ends of each mode, the worse one kept
    ends = {}
    for mode in ("func", "shift"):
        for row in read_tsv(os.path.join(args.hold, f"ends_{mode}.tsv"),
                            ["end", "clock", "slack_ps", "hold_buffers", "hold_delay_ps", "start", "start_root",
                             "end_root"]):
            try:
                row["slack"] = float(row["slack_ps"])
                row["delay"] = float(row["hold_delay_ps"])
            except ValueError:
                fail(f"ends_{mode}.tsv: slack not understood for {row['end']}")
            row["mode"] = mode
            if row["end"] not in ends or row["slack"] < ends[row["end"]]["slack"]:
                ends[row["end"]] = row

    def pin_kind(end):
        pin = end.rsplit("/", 1)[-1]
        return "SI" if pin == "SI" else "D" if pin == "D" else "other"

    def need_class(row):
        if row is None:
            return "no hold path"
        unpadded = row["slack"] - row["delay"]
        if unpadded < 0:
            return "fails at 0 without"
        if unpadded < HOLD_MARGIN_PS:
            return f"under {HOLD_MARGIN_PS:.0f} ps without"
        return f"meets {HOLD_MARGIN_PS:.0f} ps without"
    need_classes = ["fails at 0 without", f"under {HOLD_MARGIN_PS:.0f} ps without",
                    f"meets {HOLD_MARGIN_PS:.0f} ps without", "no hold path"]
    need_rank = {name: index for index, name in enumerate(need_classes)}

    causes = ["scan, same gate", "scan, other gate", "functional D", "functional other", "no end"]
    counts = collections.Counter()
    for row in buffers:
        served = [end for end in row["ends"].split(",") if end]
        stage = stage_of(row["buffer"])
        if not served:
            cause, need, unit = "no end", "no hold path", UNIT_NAMES[-1]
        else:
            kinds = {pin_kind(end) for end in served}
            timed = [ends.get(end) for end in served]
            if kinds == {"SI"}:
                apart = any(path is not None and path["start_root"] != path["end_root"] for path in timed)
                cause = "scan, other gate" if apart else "scan, same gate"
            else:
                cause = "functional D" if "D" in kinds else "functional other"
            need = min((need_class(path) for path in timed), key=need_rank.get)
            units = collections.Counter(unit_name(labels, end.rsplit("/", 1)[0]) for end in served)
            unit = units.most_common(1)[0][0]
        for key in ((unit, stage), (unit, "total"), ("total", stage), ("total", "total"), (cause, need),
                    (cause, "total"), ("total", need), (cause, stage), ("cause total", stage)):
            counts[key] += 1

    stage_columns = ["cts", "route", "final", "total"]
    if counts["total", "later"]:
        stage_columns.insert(3, "later")
    lines += format_table("Hold buffers by unit of the end they serve, and by the stage that added them",
                          UNIT_NAMES + ["total"], stage_columns, lambda row, column: counts[row, column])
    lines.append("")
    lines += format_table("Hold buffers by cause: (a) scan link or functional end, (b) the end's estimated hold slack "
                          "without its hold buffers", causes + ["total"], need_classes + ["total"],
                          lambda row, column: counts[row, column], widths=(22, 22))
    lines.append("")
    lines += format_table("Hold buffers by cause and stage", causes, stage_columns[:-1],
                          lambda row, column: counts[row, column], widths=(22, 15))
    lines.append("")

    # Ends
    end_counts = collections.Counter()
    served_ends = {end for row in buffers for end in row["ends"].split(",") if end}
    for end in served_ends:
        row = ends.get(end)
        kind = pin_kind(end)
        if kind == "SI" and row is not None:
            kind = "scan, other gate" if row["start_root"] != row["end_root"] else "scan, same gate"
        elif kind == "SI":
            kind = "scan, same gate"
        else:
            kind = "functional D" if kind == "D" else "functional other"
        end_counts[kind, need_class(row)] += 1
        end_counts[kind, "total"] += 1
        end_counts["total", need_class(row)] += 1
        end_counts["total", "total"] += 1
    lines += format_table("Ends served by hold buffers, same classes", causes[:-1] + ["total"],
                          need_classes + ["total"], lambda row, column: end_counts[row, column], widths=(22, 22))
    lines.append("")
    unpadded = sorted(row["slack"] - row["delay"] for end, row in ends.items() if end in served_ends)
    if unpadded:
        lines.append(f"Estimated slack without hold buffers over {len(unpadded)} ends: worst {unpadded[0]:.1f} ps, "
                     f"median {unpadded[len(unpadded) // 2]:.1f} ps")

    # Sign-off comparison
    signoff = {}
    for path in args.signoff_hold:
        for end, slack in read_signoff_hold(path).items():
            signoff[end] = min(slack, signoff.get(end, slack))
    compared = [(ends[end]["slack"], signoff[end]) for end in served_ends if end in ends and end in signoff]
    if compared:
        differences = sorted(abs(mine - theirs) for mine, theirs in compared)
        lines.append(f"Hold slack of {len(compared)} of {len(served_ends)} served ends against sign-off's fast corner: "
                     f"{sum(1 for value in differences if value <= 1.0)} within 1 ps, largest difference "
                     f"{differences[-1]:.1f} ps; worst here {min(mine for mine, _ in compared):.1f} ps, "
                     f"at sign-off {min(theirs for _, theirs in compared):.1f} ps")
    else:
        lines.append("No served end found in sign-off's hold lines")
    lines.append("The slack without hold buffers is an estimate: the end's worst hold path at the fast corner less the "
                 "cell delays of the hold buffers on it, with the wires left as they are.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--check-figures", required=True)
    parser.add_argument("--power-report", required=True)
    parser.add_argument("--stages", nargs=3, required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--signoff-hold", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, clock_drivers = read_layout(args.layout)
    if not clock_drivers:
        fail(f"no clock net in {args.layout}")
    cells = [name for name, master in components.items() if not PHYSICAL.match(master)]
    labels = label_cells(cells, read_netlist(need(args.netlist)))
    sizes = read_sizes([need(path) for path in args.lefs])

    tables = power_tables(args.power, components, clock_drivers, labels)
    power_lines, mismatches = power_section(tables, read_check_figures(args.check_figures),
                                            read_extracted_figures(args.power_report))
    area_lines, area, count = area_section(components, clock_drivers, labels, sizes)
    expected_area, expected_count = read_cell_summary(args.cells)
    area_lines.append(f"Total {area:.1f} um2 in {count} cells, against {expected_area:.1f} um2 and "
                      f"{expected_count} cells: {'equal' if abs(area - expected_area) < 0.05 and count == expected_count else 'DIFFERENT'}")
    area_lines.append("")
    hold_lines = hold_section(args, labels)

    lines = [f"Power, hold buffers and area of {args.layout}", "",
             "Power is standard-cell power at the typical corner, banks left out, summed from each cell's power in "
             "the power check's session.", ""]
    lines += power_lines + hold_lines + area_lines
    with open(args.out + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print("\n".join(lines))
    if mismatches:
        print(f"recovery_report: {mismatches} power totals off by more than {TOLERANCE_PCT}%", file=sys.stderr)


if __name__ == "__main__":
    main()

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from unit_picture import PHYSICAL, read_sizes  # noqa: E402

RUNS = ("idle", "quarter", "workload")
SOURCES = ("own", "extracted")
ANNOTATION_MIN_PCT = 95.0
LIMITS = ("TARGET_FULL_OWN_MW", "TARGET_FULL_REPORT_MW", "TARGET_QUARTER_PCT", "IDLE_MAX_PCT", "TARGET_AREA_UM2",
          "CEILING_FULL_OWN_MW", "CEILING_FULL_REPORT_MW")


def cannot_run(message):
    print(f"recovery_targets: FAIL cannot run: {message}")
    sys.exit(2)


def lines_of(path):
    if not path or not os.path.isfile(path):
        cannot_run(f"no file {path}")
    with open(path) as file:
        return file.read().splitlines()


# FIGURES OF THE INPUTS
def own_figures(path):
    figures = {}
    for line in lines_of(path):
        match = re.match(r"^(\w+) ([\d.]+) ([\d.]+)$", line.strip())
        if match and match.group(1) in RUNS:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(figures) != set(RUNS):
        cannot_run(f"no figure for every run in {path}")
    return figures


def report_figures(path):
    power = {}
    annotation = {}
    for line in lines_of(path):
        match = re.match(r"^(\w+)\s+standard cells\s+\S+\s+\S+\s+\S+\s+([\d.]+)\s*$", line)
        if match and match.group(1) in RUNS:
            power[match.group(1)] = float(match.group(2))
        match = re.match(r"^(\w+)\s+annotation\s+([\d.]+)% of", line)
        if match and match.group(1) in RUNS:
            annotation[match.group(1)] = float(match.group(2))
    if set(power) != set(RUNS) or set(annotation) != set(RUNS):
        cannot_run(f"no standard-cell figure and annotation for every run in {path}")
    return {run: (power[run], annotation[run]) for run in RUNS}


# Spares that a change in metal wired in, from the change list that SPARE_CHANGES names, count as function.
def used_spares():
    path = os.environ.get("SPARE_CHANGES", "")
    if not path:
        return set()
    if not os.path.isfile(path):
        cannot_run(f"no change list {path}")
    return {line.split("\t")[0] for line in open(path)
            if line.strip() and not line.startswith(("#", "instance\t"))}


def layout_area(layout, lefs, macros):
    for lef in lefs:
        if not os.path.isfile(lef):
            cannot_run(f"no file {lef}")
    sizes = read_sizes(lefs)
    area = 0.0
    cells = 0
    spares = 0
    section = False
    for line in lines_of(layout):
        if line.startswith("COMPONENTS "):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line) if section else None
        if not match:
            continue
        name, master = match.groups()
        if master in macros or PHYSICAL.match(master):
            continue
        if name.startswith("spare_") and name not in used_spares():
            spares += 1
            continue
        if master not in sizes:
            cannot_run(f"no size for master {master} of {name}")
        width, height = sizes[master]
        area += width * height
        cells += 1
    if not cells:
        cannot_run(f"no standard cell in {layout}")
    return area, spares


def write_figures(path, own, extracted, area, spares):
    with open(path + ".new", "w") as file:
        for source, figures in (("own", own), ("extracted", extracted)):
            for run in RUNS:
                file.write(f"{source} {run} {figures[run][0]:.4f} {figures[run][1]:.1f}\n")
        file.write(f"area {area:.1f} {spares}\n")
    os.replace(path + ".new", path)


def read_figures(path):
    figures = {}
    area = None
    for line in lines_of(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in SOURCES and len(words) == 4 and words[1] in RUNS:
                figures[words[0], words[1]] = (float(words[2]), float(words[3]))
                continue
            if words[0] == "area" and len(words) == 3:
                area = (float(words[1]), int(words[2]))
                continue
        except ValueError:
            pass
        cannot_run(f"{path}: line not understood: {line}")
    if len(figures) != len(SOURCES) * len(RUNS) or area is None:
        cannot_run(f"{path} lacks a run's figure or the area")
    return figures, area


# TARGETS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures")
    parser.add_argument("--own")
    parser.add_argument("--report")
    parser.add_argument("--layout")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    limits = {}
    for name in LIMITS:
        try:
            limits[name] = (os.environ[name], float(os.environ[name]))
        except (KeyError, ValueError):
            cannot_run(f"{name} not set or not a number")

    path = os.path.join(args.out, "figures.txt")
    if args.figures:
        figures_text = "\n".join(lines_of(args.figures)) + "\n"
        with open(path, "w") as file:
            file.write(figures_text)
    else:
        area, spares = layout_area(args.layout, args.lefs, set(args.macros))
        write_figures(path, own_figures(args.own), report_figures(args.report), area, spares)
    figures, (area, spares) = read_figures(path)

    low = [f"{source} {run} {figures[source, run][1]:.1f}%" for source in SOURCES for run in RUNS
           if figures[source, run][1] < ANNOTATION_MIN_PCT]
    if low:
        cannot_run(f"too few pins with activity: {', '.join(low)}")
    full = {source: figures[source, "workload"][0] for source in SOURCES}
    if min(full.values()) <= 0:
        cannot_run("no full-load power")
    share = {(source, run): 100 * figures[source, run][0] / full[source] for source in SOURCES
             for run in ("idle", "quarter")}

    missed = []
    full_own, full_own_max = full["own"], limits["TARGET_FULL_OWN_MW"]
    full_report, full_report_max = full["extracted"], limits["TARGET_FULL_REPORT_MW"]
    quarter_max = limits["TARGET_QUARTER_PCT"]
    idle_max = limits["IDLE_MAX_PCT"]
    area_max = limits["TARGET_AREA_UM2"]
    ceiling_own, ceiling_report = limits["CEILING_FULL_OWN_MW"], limits["CEILING_FULL_REPORT_MW"]
    if full_own > ceiling_own[1]:
        missed.append(f"full load own {full_own:.4f} mW over the ceiling {ceiling_own[0]}")
    if full_report > ceiling_report[1]:
        missed.append(f"full load extracted {full_report:.3f} mW over the ceiling {ceiling_report[0]}")
    if full_own > full_own_max[1]:
        missed.append(f"full load own {full_own:.4f} mW over {full_own_max[0]}")
    if full_report > full_report_max[1]:
        missed.append(f"full load extracted {full_report:.3f} mW over {full_report_max[0]}")
    for source in SOURCES:
        if share[source, "quarter"] > quarter_max[1]:
            missed.append(f"quarter {source} {share[source, 'quarter']:.2f}% over {quarter_max[0]}%")
    for source in SOURCES:
        if share[source, "idle"] > idle_max[1]:
            missed.append(f"idle {source} {share[source, 'idle']:.2f}% over {idle_max[0]}%")
    if area > area_max[1]:
        missed.append(f"area {area:.1f} um2 over {area_max[0]}")

    verdict = "FAIL" if missed else "PASS"
    line = (f"recovery_targets: {verdict} full load {full_own:.2f} mW own (at most {full_own_max[0]}, ceiling "
            f"{ceiling_own[0]}), {full_report:.2f} mW extracted (at most {full_report_max[0]}, ceiling "
            f"{ceiling_report[0]}); "
            f"quarter {share['own', 'quarter']:.1f}% own, {share['extracted', 'quarter']:.1f}% extracted "
            f"(at most {quarter_max[0]}%); idle {share['own', 'idle']:.1f}% own, {share['extracted', 'idle']:.1f}% "
            f"extracted (at most {idle_max[0]}%); area {area:.1f} um2 without {spares} spare cells "
            f"(at most {area_max[0]})")
    if missed:
        line += "; missed: " + ", ".join(missed)
    print(line)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()

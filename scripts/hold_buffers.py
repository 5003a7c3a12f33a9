import argparse
import csv
import os
import re
import sys

MODES = ("func", "shift")
HEADER = ["buffer", "master", "end", "slack_ps", "delay_ps"]
END_HEADER = ["end", "slack_ps", "buffer", "delay_ps"]
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SHOWN = 5


def cannot_run(message):
    print(f"hold_buffers: FAIL cannot run: {message}")
    sys.exit(2)


def short_master(master):
    match = FLAVOUR_SUFFIX.search(master)
    if not match:
        return master
    return master[:match.start()] + ("" if match.group(1) == "R" else "_" + match.group(1))


def read_mode(path):
    if not os.path.isfile(path):
        cannot_run(f"no table {path}")
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != HEADER:
            cannot_run(f"{path} has not the header {' '.join(HEADER)}")
        rows = {}
        for row in reader:
            try:
                row["slack"] = float(row["slack_ps"]) if row["slack_ps"] else None
                row["delay"] = float(row["delay_ps"]) if row["delay_ps"] else None
            except ValueError:
                cannot_run(f"{path}: figure not understood for {row['buffer']}")
            rows[row["buffer"]] = row
    return rows


def read_end_cells(path):
    if not os.path.isfile(path):
        cannot_run(f"no table {path}")
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != END_HEADER:
            cannot_run(f"{path} has not the header {' '.join(END_HEADER)}")
        ends = {}
        for row in reader:
            try:
                slack, delay = float(row["slack_ps"]), float(row["delay_ps"])
            except ValueError:
                cannot_run(f"{path}: figure not understood for {row['end']}")
            ends.setdefault(row["end"], (slack, []))[1].append((row["buffer"], delay))
    return ends


def judge_ends(ends, margin):
    worst = {}
    for end, (slack, cells) in ends.items():
        removed = 0.0
        for buffer, delay in sorted(cells, key=lambda cell: (-cell[1], int(cell[0][4:]))):
            without = slack - removed - delay
            if without >= margin:
                removed += delay
            if buffer not in worst or without < worst[buffer][1]:
                worst[buffer] = (end, without)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout-count", type=int)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--guard", type=float, default=0.0)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    modes = {mode: read_mode(os.path.join(args.run, f"needed_{mode}.tsv")) for mode in MODES}
    names = sorted(modes["func"], key=lambda name: int(name[4:]))
    if set(modes["shift"]) != set(names):
        cannot_run("the two modes list different hold buffers")
    if args.layout_count is not None and len(names) != args.layout_count:
        cannot_run(f"the timer found {len(names)} hold buffers, the layout holds {args.layout_count}")

    # CELLS OF EACH END TOGETHER
    # An end whose worst path carries several hold cells can lose each one alone but not all of them. Its cells are
    # dropped largest delay first, each only where the end keeps the margin without it and the cells dropped
    # before it. A cell is needed if any end needs it.
    # Taking a buffer out routes its nets again, which can cost its end up to the trim's guard, so a buffer is
    # needed where its end would keep less than the margin and the guard without it.
    need_below = args.margin + args.guard
    grouped = {mode: judge_ends(read_end_cells(os.path.join(args.run, f"end_cells_{mode}.tsv")), need_below)
             for mode in MODES}

    # NEED IN EITHER MODE
    needed = set()
    slack_without = {}
    lines = []
    for name in names:
        for mode in MODES:
            row = modes[mode][name]
            figures = []
            if row["slack"] is not None:
                figures.append(row["slack"] - row["delay"])
            grouped_end, grouped_slack = grouped[mode].get(name, ("-", None))
            if grouped_slack is not None:
                figures.append(grouped_slack)
            without = min(figures) if figures else None
            need = without is not None and without < need_below
            if need:
                needed.add(name)
            if without is not None:
                slack_without[name] = min(without, slack_without.get(name, without))
            lines.append([name, row["master"], mode, row["end"] or "-", row["slack_ps"] or "-", row["delay_ps"] or "-",
                          grouped_end, "-" if grouped_slack is None else f"{grouped_slack:.2f}",
                          "yes" if need else "no" if without is not None else "no path"])

    with open(args.table + ".new", "w") as file:
        file.write(f"# Hold buffers of the layout at the fast corner. Estimate with the wires as they are: a buffer is "
                   f"needed in either mode when the slack of its worst hold path less its own delay there is under "
                   f"{need_below:g} ps (margin and guard), or when an end whose worst path carries it (grouped_end) falls under the "
                   f"margin without it and the cells of that end dropped before it, largest delay first "
                   f"(grouped_slack_ps).\n")
        file.write("buffer\tmaster\tmode\tend\tslack_ps\town_delay_ps\tgrouped_end\tgrouped_slack_ps\tneeded\n")
        for line in lines:
            file.write("\t".join(line) + "\n")
    os.replace(args.table + ".new", args.table)

    # LINE
    masters = {}
    for name in names:
        master = short_master(modes["func"][name]["master"])
        masters[master] = masters.get(master, 0) + 1
    by_master = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    count = len(names)
    problems = []
    if count > args.max:
        problems.append(f"{count - args.max} over the cap")
    unneeded = [name for name in names if name not in needed]
    if unneeded:
        unneeded.sort(key=lambda name: -slack_without.get(name, float("inf")))
        shown = [f"{name} ({slack_without[name]:.1f} ps without it)" if name in slack_without
                 else f"{name} (no hold path)" for name in unneeded[:SHOWN]]
        more = f" and {len(unneeded) - SHOWN} more" if len(unneeded) > SHOWN else ""
        problems.append(f"{len(unneeded)} not needed: {', '.join(shown)}{more}")
    verdict = "FAIL" if problems else "PASS"
    guard = f" and the trim's {args.guard:g} ps guard" if args.guard else ""
    line = (f"hold_buffers: {verdict} {count} hold buffers (at most {args.max}), {len(needed)} of them needed at the "
            f"{args.margin:g} ps margin{guard}, by master: {by_master or 'none'}")
    if problems:
        line += "; " + "; ".join(problems)
    print(line + "; an estimate with the wires as they are")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

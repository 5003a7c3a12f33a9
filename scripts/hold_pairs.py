"""Pairs the flow's hold slack of each end with sign-off's at the fast corner: hold_pairs.py FLOW.tsv SIGNOFF_DIR MARGIN_PS [OUT.tsv]"""
import os
import sys


def fail(message):
    print(f"hold_pairs: FAIL cannot run: {message}")
    sys.exit(2)


def read_flow(path):
    slacks = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["mode", "end", "slack_ns", "start"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields")
            mode, end, slack, _ = fields
            slacks[(mode, end)] = float(slack) * 1000.0
    return slacks


# Sign-off's facts: kind, delay, check, ..., slack in ns, end, start. Output ends are left out, since the flow
# and sign-off time the ports against different budgets.
def read_signoff(path, mode):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
                continue
            if len(fields) < 7:
                fail(f"{path}:{number}: {len(fields)} fields in a slack line")
            slacks[(mode, fields[5].replace("\\", ""))] = float(fields[4]) * 1000.0
    if not slacks:
        fail(f"{path}: no hold slack")
    return slacks


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__)
    flow = read_flow(sys.argv[1])
    margin = float(sys.argv[3])
    signoff = {}
    for mode in ("func", "shift"):
        path = os.path.join(sys.argv[2], "timing", mode, "FF", "sta.tsv")
        if not os.path.isfile(path):
            fail(f"no file {path}")
        signoff.update(read_signoff(path, mode))

    rows = []
    for key, signoff_slack in signoff.items():
        if key in flow:
            rows.append((key[0], key[1], flow[key], signoff_slack, flow[key] - signoff_slack))
    missing = [key for key in signoff if key not in flow]
    if not rows:
        fail("no end found in both")
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as file:
            file.write("mode\tend\tflow_ps\tsignoff_ps\tdifference_ps\n")
            for row in sorted(rows, key=lambda row: -row[4]):
                file.write("%s\t%s\t%.2f\t%.2f\t%.2f\n" % row)

    # Difference = flow minus sign-off: above zero the flow is optimistic, and a margin must cover it.
    print("mode   ends   paired  worst_flow  worst_signoff  diff_max  diff_p99  diff_min  near_margin  diff_max_near")
    for mode in ("func", "shift"):
        mine = [row for row in rows if row[0] == mode]
        differences = sorted(row[4] for row in mine)
        near = [row for row in mine if row[2] < margin + 20.0]
        near_max = max((row[4] for row in near), default=float("nan"))
        print("%-6s %6d %6d %10.2f %13.2f %9.2f %9.2f %9.2f %11d %14.2f" % (
            mode, len([key for key in signoff if key[0] == mode]), len(mine), min(row[2] for row in mine),
            min(row[3] for row in mine), differences[-1], differences[int(0.99 * (len(differences) - 1))],
            differences[0], len(near), near_max))
    print(f"ends of sign-off not timed by the flow: {len(missing)}")
    for key in missing[:5]:
        print(f"  {key[0]} {key[1]}")
    worst = max(rows, key=lambda row: row[4])
    print("largest optimism: %s %s flow %.2f sign-off %.2f ps" % (worst[0], worst[1], worst[2], worst[3]))


main()

import csv
import os
import sys

TRANSFER_PORTS = ("cmd", "fill", "crd", "out")


def read_status(folder, run):
    path = os.path.join(folder, run + ".status")
    if not os.path.isfile(path):
        return None, 0
    fields = open(path).read().split()
    if len(fields) != 2:
        return None, 0
    return int(fields[0]), int(fields[1])


def run_fault(folder, run, limit):
    """Why a run cannot be compared, or None."""
    status, took = read_status(folder, run)
    if status is None:
        return "run did not finish"
    log_path = os.path.join(folder, run + ".log")
    if not os.path.isfile(log_path):
        return "no simulator log"
    bench = [line.strip() for line in open(log_path, errors="replace") if line.startswith("BENCH")]
    failed = [line for line in bench if "BENCH FAIL" in line]
    if failed:
        return failed[0]
    if status == 124 or (status == 137 and took >= limit * 1000):
        return "timeout after %d s" % limit
    if not bench:
        return "exit %d with no BENCH line" % status
    if bench[-1] != "BENCH PASS":
        return "last BENCH line: " + bench[-1]
    if status != 0:
        return "exit %d after BENCH PASS" % status
    ports_path = os.path.join(folder, run + ".ports")
    if not os.path.isfile(ports_path) or os.path.getsize(ports_path) == 0:
        return "empty port log"
    return None


def read_ports(path):
    """Events by port as (clock, cycle, data, time), and the end line without its time."""
    ports = {}
    end = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "end":
            end = " ".join(words[1:-1])
            continue
        if len(words) < 4 or not words[-1].startswith("@"):
            raise ValueError("bad line: " + line.strip())
        port, clock, cycle = words[0], words[1], int(words[2])
        ports.setdefault(port, []).append((clock, cycle, " ".join(words[3:-1]), int(words[-1][1:])))
    return ports, end


def describe(event):
    if event is None:
        return "none"
    clock, cycle, data, _ = event
    return "%s %d %s" % (clock, cycle, data)


def first_difference(old, new):
    """The earliest event at which the two logs part, as (time, port, old event, new event)."""
    found = None
    for port in sorted(set(old) | set(new)):
        old_events = old.get(port, [])
        new_events = new.get(port, [])
        for index in range(max(len(old_events), len(new_events))):
            old_event = old_events[index] if index < len(old_events) else None
            new_event = new_events[index] if index < len(new_events) else None
            if old_event is not None and new_event is not None and old_event[:3] == new_event[:3]:
                continue
            time = min(event[3] for event in (old_event, new_event) if event is not None)
            if found is None or time < found[0]:
                found = (time, port, old_event, new_event)
            break
    return found


def main():
    folder = sys.argv[1]
    limit = int(sys.argv[2])
    runs = sys.argv[3:]
    if not runs:
        print("port_compare: FAIL cannot run: no runs")
        return 2
    faults = []
    differ = []
    equal_runs = 0
    equal_transfers = 0
    rows = []

    for run in runs:
        fault = None
        for side in ("old", "new"):
            reason = run_fault(os.path.join(folder, side), run, limit)
            if reason is not None:
                fault = "%s on the %s RTL: %s" % (run, side, reason)
                break
        times = [read_status(os.path.join(folder, side), run)[1] / 1000.0 for side in ("old", "new")]
        if fault is None:
            logs = {}
            for side in ("old", "new"):
                path = os.path.join(folder, side, run + ".ports")
                try:
                    logs[side] = read_ports(path)
                except (OSError, ValueError) as error:
                    fault = "%s on the %s RTL: %s" % (run, side, error)
                    break
                if logs[side][1] is None:
                    fault = "%s on the %s RTL: port log has no end line" % (run, side)
                    break
        if fault is not None:
            faults.append(fault)
            rows.append((run, "cannot run", "", times[0], times[1], fault))
            continue

        (old, old_end), (new, new_end) = logs["old"], logs["new"]
        transfers = sum(len(old.get(port, [])) for port in TRANSFER_PORTS)
        if transfers == 0:
            fault = "%s: no transfer in the port log" % run
            faults.append(fault)
            rows.append((run, "cannot run", 0, times[0], times[1], fault))
            continue
        found = first_difference(old, new)
        if found is not None:
            _, port, old_event, new_event = found
            line = "%s differs at %s: old %s, new %s" % (run, port, describe(old_event), describe(new_event))
        elif old_end != new_end:
            line = "%s differs at the end of the run: old %s, new %s" % (run, old_end, new_end)
        else:
            line = None
        if line is not None:
            differ.append(line)
            rows.append((run, "differ", transfers, times[0], times[1], line))
        else:
            equal_runs += 1
            equal_transfers += transfers
            rows.append((run, "equal", transfers, times[0], times[1], ""))

    with open(os.path.join(folder, "results.tsv"), "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(("run", "result", "transfers", "old_s", "new_s", "first_difference"))
        for row in rows:
            writer.writerow(row)

    for line in faults:
        print("port_compare: cannot run " + line)
    for line in differ:
        print("port_compare: " + line)
    print("port_compare: results in %s" % os.path.join(folder, "results.tsv"))
    if faults:
        print("port_compare: FAIL %d of %d runs could not be compared, %d differ" % (len(faults), len(runs), len(differ)))
        return 2
    if differ:
        print("port_compare: FAIL %d of %d runs differ, %d runs and %d transfers equal"
              % (len(differ), len(runs), equal_runs, equal_transfers))
        return 1
    print("port_compare: PASS %d runs, %d transfers equal" % (equal_runs, equal_transfers))
    return 0


if __name__ == "__main__":
    sys.exit(main())

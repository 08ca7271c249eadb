#!/usr/bin/env python3
"""Virus activity of one level's final netlist as a table, with the window that it covers."""
import argparse
import json
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)")
TOTAL = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the level's virus power run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.run + "/report.json") as stream:
        power = json.load(stream)["checks"]["power"]
    if power.get("status") != "pass":
        print("virus hand-off: the power check of %s is %s" % (args.run, power.get("status")))
        return 1
    windows = [match for match in map(WINDOW.search, power.get("notes", [])) if match]
    totals = [match for match in (TOTAL.match(item.get("text", "")) for item in power["items"]) if match]
    if len(windows) != 1 or len(totals) != 1:
        print("virus hand-off: %s gives %d windows and %d totals, not one each" % (args.run, len(windows), len(totals)))
        return 1
    start, end, length = windows[0].groups()
    milliwatts, run, mode, corner = totals[0].groups()
    if run != "test=virus":
        print("virus hand-off: %s judged the run %s, not the virus" % (args.run, run))
        return 1

    count = 0
    with open(args.run + "/activity/activity.tcl") as source, open(args.out, "w") as table:
        table.write("# %s, virus activity on the final netlist, counted from %s to %s ns of the bench's %s ns run\n"
                    % (args.level, start, end, length))
        table.write("# %s, mode %s, corner %s: %s mW\n" % (run, mode, corner, milliwatts))
        table.write("pin\ttransitions_per_s\tfraction_high\n")
        for line in source:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ENTRY.match(line)
            if not match:
                print("virus hand-off: unread line in the activity: %s" % line[:120])
                return 1
            name, rate, high = match.groups()
            table.write("%s\t%s\t%s\n" % (name.replace("\\", ""), rate, high))
            count += 1
    if count == 0:
        print("virus hand-off: no activity in %s" % args.run)
        return 1
    print("virus hand-off: %s, %d pins, %s to %s ns, %s mW" % (args.level, count, start, end, milliwatts))
    return 0


if __name__ == "__main__":
    sys.exit(main())

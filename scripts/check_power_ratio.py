#!/usr/bin/env python3
"""Power virus over sustained workload, with memory power scaled by each macro's access rate in each run."""

import argparse
import os
import re
import sys

RATIO_LIMIT = 1.2
MACRO_MW = {"fakeram7_64x256": 3.0, "fakeram7_256x256": 5.0, "fakeram7_128x64": 1.5}
MACRO_COUNT = 20


def read_instances(path):
    """Rows of a per-instance power table: instance, cell, internal, switching, leakage and total in W."""
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError("%s: unexpected header %s" % (path, "\t".join(header)))
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                rows.append((words[0], words[1], float(words[-1])))
            except (IndexError, ValueError):
                raise ValueError("%s line %d unparsed" % (path, number))
    if not rows:
        raise ValueError("%s holds no instances" % path)
    return rows


def normal(name):
    return name.replace("\\", "").replace("/", ".")


def read_activity(path):
    """Transitions per second of each pin, from the sign-off command's activity annotation."""
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    transitions = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.strip()
            if not line:
                continue

            # The annotation ends with the loop that applies it.
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            try:
                transitions[normal(re.sub(r"\\(.)", r"\1", match.group(1)))] = float(match.group(2))
            except (AttributeError, ValueError):
                raise ValueError("%s line %d unparsed" % (path, number))
    if not transitions:
        raise ValueError("%s holds no pins" % path)
    return transitions


def access_rates(path, macros, clock, clock_pin):
    """Rising edges of each macro's clock pin per core clock cycle, and the core clock in Hz."""
    transitions = read_activity(path)
    if transitions.get(clock, 0.0) <= 0.0:
        raise ValueError("%s: %s does not toggle" % (path, clock))
    rates = {}
    for instance in macros:
        pin = normal(instance) + "." + clock_pin
        if pin not in transitions:
            raise ValueError("%s: no activity for %s" % (path, pin))
        rates[instance] = transitions[pin] / transitions[clock]
    return rates, transitions[clock] / 2


def run_power(table, activity, macro_count, clock, clock_pin):
    rows = read_instances(table)
    macros = {instance: cell for instance, cell, _ in rows if cell in MACRO_MW}
    if len(macros) != macro_count:
        raise ValueError("%s lists %d memory macros, not %d" % (table, len(macros), macro_count))
    rates, clock_hz = access_rates(activity, macros, clock, clock_pin)
    logic_w = sum(total for _, cell, total in rows if cell not in MACRO_MW)
    memory_w = sum(MACRO_MW[cell] * 1e-3 * rates[instance] for instance, cell in macros.items())
    return logic_w, memory_w, rates, clock_hz


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--virus", required=True, help="per-instance power table of the virus run")
    parser.add_argument("--virus-activity", required=True, help="activity.tcl of the virus run")
    parser.add_argument("--workload", required=True, help="per-instance power table of the workload run")
    parser.add_argument("--workload-activity", required=True, help="activity.tcl of the workload run")
    parser.add_argument("--macro-count", type=int, default=MACRO_COUNT, help="memory macros of the level, 0 for the tile")
    parser.add_argument("--clock", default="core_clk", help="the core clock port")
    parser.add_argument("--clock-pin", default="clk", help="the macro's clock pin, gated by each access")
    args = parser.parse_args()

    inputs = [args.virus, args.virus_activity, args.workload, args.workload_activity]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("power_ratio FAIL: missing %s" % ", ".join(missing))
        return 1
    try:
        virus = run_power(args.virus, args.virus_activity, args.macro_count, args.clock, args.clock_pin)
        workload = run_power(args.workload, args.workload_activity, args.macro_count, args.clock, args.clock_pin)
    except (ValueError, KeyError, IndexError) as error:
        print("power_ratio FAIL: %s" % error)
        return 1

    for name, (logic_w, memory_w, rates, clock_hz) in (("virus", virus), ("workload", workload)):
        memories = "no memory macros"
        if rates:
            memories = "memories %.3f mW at a mean access rate of %.3f" % (1e3 * memory_w, sum(rates.values()) / len(rates))
        print("%-8s logic %.3f mW, %s, %s at %.1f MHz" % (name, 1e3 * logic_w, memories, args.clock, 1e-6 * clock_hz))
    virus_w = virus[0] + virus[1]
    workload_w = workload[0] + workload[1]
    ratio = virus_w / workload_w if workload_w > 0 else 0.0
    ratio_ok = ratio >= RATIO_LIMIT
    print("power_ratio %s: virus %.2f mW over workload %.2f mW is %.3f, limit at least %.2f" % (
        "PASS" if ratio_ok else "FAIL", 1e3 * virus_w, 1e3 * workload_w, ratio, RATIO_LIMIT))
    return 0 if ratio_ok else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power virus over sustained workload, with memory power scaled by each macro's access rate in each run."""

import argparse
import os
import re
import sys

RATIO_LIMIT = 1.2
MACRO_MW = {"fakeram7_64x256": 3.0, "fakeram7_256x256": 5.0, "fakeram7_128x64": 1.5}
MACRO_TOLERANCE = 0.05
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
    return re.sub(r"[./]+", "/", name.replace("\\", "")).strip("/")


def read_saif(path):
    """Toggle counts by full net path, and the duration in seconds."""
    with open(path) as stream:
        tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', stream.read())
    toggles = {}
    scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    timescale = None
    duration = None
    scopes = []
    depth_of_scope = []
    depth = 0
    section = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            depth += 1
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "TIMESCALE":
                value, unit = tokens[index + 2], tokens[index + 3]
                match = re.match(r"(\d+)\s*([a-z]+)?$", value)
                if match.group(2):
                    timescale = int(match.group(1)) * scale[match.group(2)]
                else:
                    timescale = int(value) * scale[unit]
            elif keyword == "DURATION":
                duration = float(tokens[index + 2])
            elif keyword == "INSTANCE":
                scopes.append(tokens[index + 2])
                depth_of_scope.append(depth)
                index += 2
                continue
            elif keyword in ("NET", "PORT"):
                section = depth
            elif section is not None and depth == section + 1:
                net = keyword
                counts = {}
                probe = index + 2
                while tokens[probe] == "(":
                    counts[tokens[probe + 1]] = tokens[probe + 2]
                    probe += 4
                toggles[normal("/".join(scopes + [net]))] = float(counts.get("TC", "nan"))
                index = probe + 1
                depth -= 1
                continue
        elif token == ")":
            if section is not None and depth == section:
                section = None
            if depth_of_scope and depth == depth_of_scope[-1]:
                scopes.pop()
                depth_of_scope.pop()
            depth -= 1
        index += 1
    if timescale is None or duration is None:
        raise ValueError("%s has no TIMESCALE or DURATION" % path)
    return toggles, duration * timescale


def access_rates(saif, macros, clock_pin, period_s):
    toggles, seconds = read_saif(saif)
    cycles = seconds / period_s
    rates = {}
    for instance in macros:
        suffix = "/" + normal(instance) + "/" + clock_pin
        found = [count for path, count in toggles.items() if ("/" + path).endswith(suffix)]
        if len(found) != 1:
            raise ValueError("%s: %d entries for %s" % (saif, len(found), suffix.lstrip("/")))
        rates[instance] = found[0] / 2 / cycles
    return rates, cycles


def run_power(table, saif, clock_pin, period_s):
    rows = read_instances(table)
    macros = {instance: cell for instance, cell, _ in rows if cell in MACRO_MW}
    if len(macros) != MACRO_COUNT:
        raise ValueError("%s lists %d memory macros, not %d" % (table, len(macros), MACRO_COUNT))
    rates, cycles = access_rates(saif, macros, clock_pin, period_s)
    logic_w = sum(total for _, cell, total in rows if cell not in MACRO_MW)
    memory_w = sum(MACRO_MW[cell] * 1e-3 * rates[instance] for instance, cell in macros.items())
    return logic_w, memory_w, rates, cycles, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--virus", required=True, help="per-instance power table of the virus run")
    parser.add_argument("--virus-activity", required=True, help="SAIF of the virus run")
    parser.add_argument("--workload", required=True, help="per-instance power table of the workload run")
    parser.add_argument("--workload-activity", required=True, help="SAIF of the workload run")
    parser.add_argument("--clock-pin", default="clk", help="the macro's clock pin, gated by each access")
    parser.add_argument("--period-ns", type=float, default=1.176)
    args = parser.parse_args()

    inputs = [args.virus, args.virus_activity, args.workload, args.workload_activity]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("power_ratio FAIL: missing %s" % ", ".join(missing))
        print("macro_power FAIL: missing %s" % ", ".join(missing))
        return 1
    period = args.period_ns * 1e-9
    try:
        virus = run_power(args.virus, args.virus_activity, args.clock_pin, period)
        workload = run_power(args.workload, args.workload_activity, args.clock_pin, period)
    except (ValueError, KeyError, IndexError, AttributeError) as error:
        print("power_ratio FAIL: %s" % error)
        print("macro_power FAIL: %s" % error)
        return 1

    for name, (logic_w, memory_w, rates, cycles, _) in (("virus", virus), ("workload", workload)):
        mean_rate = sum(rates.values()) / len(rates)
        print("%-8s logic %8.2f mW, memories %6.2f mW at a mean access rate of %.3f over %.0f cycles" % (
            name, 1e3 * logic_w, 1e3 * memory_w, mean_rate, cycles))
    virus_w = virus[0] + virus[1]
    workload_w = workload[0] + workload[1]
    ratio = virus_w / workload_w if workload_w > 0 else 0.0
    ratio_ok = ratio >= RATIO_LIMIT
    print("power_ratio %s: virus %.2f mW over workload %.2f mW is %.3f, limit at least %.2f" % (
        "PASS" if ratio_ok else "FAIL", 1e3 * virus_w, 1e3 * workload_w, ratio, RATIO_LIMIT))

    # Each macro's figure in the sign-off table against the specification's, from the virus run.
    faults = []
    spread = {}
    for instance, cell, total in virus[4]:
        if cell not in MACRO_MW:
            continue
        milliwatts = 1e3 * total
        low, high = spread.get(cell, (milliwatts, milliwatts))
        spread[cell] = (min(low, milliwatts), max(high, milliwatts))
        if abs(milliwatts - MACRO_MW[cell]) > MACRO_TOLERANCE * MACRO_MW[cell]:
            faults.append("%s %.2f mW" % (instance, milliwatts))
    figures = ", ".join("%s %.2f to %.2f mW for %.1f" % (cell, low, high, MACRO_MW[cell])
                        for cell, (low, high) in sorted(spread.items()))
    print("macro_power %s: %s, limit within %.0f%% of the specification's figure%s" % (
        "FAIL" if faults else "PASS", figures, 100 * MACRO_TOLERANCE,
        "; off: " + ", ".join(faults[:5]) if faults else ""))
    return 0 if ratio_ok and not faults else 1


if __name__ == "__main__":
    sys.exit(main())

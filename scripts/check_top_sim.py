#!/usr/bin/env python3
"""Four-state runs of abe_top at its ports: known control outputs after reset, and memory BIST."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_inputs import ROOT, netlist_files, rtl_files, simulate  # noqa: E402
from check_scan_shift import spare_flops  # noqa: E402

BENCH = os.path.join(ROOT, "tests", "cases", "checks", "top_check_tb.sv")
PACKAGE = os.path.join(ROOT, "rtl", "abe_pkg.sv")
NAMES = {"reset": "reset_known", "mbist": "mbist"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, choices=sorted(NAMES))
    parser.add_argument("--netlist", nargs="+", help="the top's and the tile's netlists; without them the RTL runs")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="run with OTHER in place of FILE")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/top_sim")
    args = parser.parse_args()
    name = NAMES[args.check]
    folder = os.path.join(args.out, args.check + ("_netlist" if args.netlist else "_rtl"))

    try:
        design = netlist_files(args.netlist, folder) if args.netlist else rtl_files()
    except FileNotFoundError as error:
        print("%s FAIL: missing %s" % (name, error))
        return 1
    files = ([PACKAGE] if args.netlist else []) + design + [BENCH]
    for pair in args.replace:
        old, new = (os.path.abspath(part) for part in pair.split("=", 1))
        if old not in files:
            print("%s FAIL: %s is not among the sources" % (name, old))
            return 1
        files[files.index(old)] = new
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        print("%s FAIL: missing %s" % (name, ", ".join(missing)))
        return 1

    # Spare flops never see a clock edge, so they stay X. The bench samples
    # only the control outputs, which no spare drives, and counts no flops,
    # so the spares are only counted here, by their prefix.
    if args.netlist:
        try:
            spares, _ = spare_flops(args.netlist)
        except (ValueError, OSError) as error:
            print("%s FAIL: %s" % (name, error))
            return 1
        print("spare flops, left unknown and not sampled: %s" % (
            ", ".join("%d in %s" % (len(names), module) for module, names in sorted(spares.items())) or "none"))

    status, log, log_path = simulate(folder, "top_check_tb", files, ["+check=" + args.check], args.timeout)
    results = re.findall(r"^CHECK (PASS|FAIL) %s: (.*)$" % args.check, log, re.M)
    source = "netlist" if args.netlist else "RTL"
    if status != 0 or len(results) != 1:
        print("%s FAIL: the %s run ended with %s and %d verdicts, see %s" % (name, source, status, len(results), log_path))
        return 1
    outcome, figure = results[0]
    print("%s %s: %s (%s)" % (name, outcome, figure, source))
    return 0 if outcome == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

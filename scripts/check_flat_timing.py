#!/usr/bin/env python3
"""Flat timing of the top with every tile placement, and the core clock's insertion delay and skew."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
CELL_LIBERTY = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
MACRO_LIBERTY = ["fakeram7_64x256.lib", "fakeram7_256x256.lib", "fakeram7_128x64.lib"]
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


def liberty_files(corner):
    files = [os.path.join(LIBERTY_DIR, name.format(vt=vt, corner=corner))
             for vt in ("RVT", "LVT", "SLVT") for name in CELL_LIBERTY]
    return files + [os.path.join(LIBERTY_DIR, name) for name in MACRO_LIBERTY]


def parse_session(log_text):
    figures = {}
    patterns = {"setup_wns": r"^worst slack max (\S+)", "setup_tns": r"^tns max (\S+)",
                "hold_wns": r"^worst slack min (\S+)", "hold_tns": r"^tns min (\S+)",
                "tiles": r"^FLAT tiles (\d+)", "parasitics": r"^FLAT parasitics (\S+)"}
    for key, pattern in patterns.items():
        match = re.search(pattern, log_text, re.M)
        if match:
            figures[key] = match.group(1)
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key in figures:
            try:
                figures[key] = float(figures[key])
            except ValueError:
                figures.pop(key)
    match = re.search(r"^FLAT spare register clock pins (\d+)$", log_text, re.M)
    if match:
        figures["spare_pins"] = int(match.group(1))
    figures["spares_on_clock"] = re.findall(r"^FLAT spare on clock (\S+) (\S+)$", log_text, re.M)
    figures["done"] = "FLAT done" in log_text
    return figures


def run_session(args, mode, corner, out_dir):
    name = "%s_%s" % (mode, corner)
    sdc = args.sdc.format(mode=mode)
    arrivals = os.path.join(out_dir, "arrivals.tsv") if (mode, corner) == (args.clock_mode, args.clock_corner) else ""
    env = dict(os.environ)
    env.update({
        "ABE_FLAT_LIBERTY": " ".join(liberty_files(corner)),
        "ABE_FLAT_NETLISTS": " ".join([args.top_netlist, args.tile_netlist]),
        "ABE_FLAT_TOP": args.top,
        "ABE_FLAT_TILE": args.tile,
        "ABE_FLAT_TOP_SPEF": "" if args.no_parasitics else args.top_spef.format(corner=corner),
        "ABE_FLAT_TILE_SPEF": "" if args.no_parasitics else args.tile_spef.format(corner=corner),
        "ABE_FLAT_SDC": sdc,
        "ABE_FLAT_CLOCK": args.clock,
        "ABE_FLAT_MACROS": "fakeram*",
        "ABE_FLAT_ARRIVALS": arrivals,
        "ABE_FLAT_PATHS": os.path.join(out_dir, name + ".paths.txt"),
    })
    command = [args.timer, "-no_init", "-exit", "-threads", str(args.threads),
               os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    log_path = os.path.join(out_dir, name + ".log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % args.timeout
    with open(log_path, errors="replace") as log:
        figures = parse_session(log.read())
    figures["status"] = status
    figures["log"] = log_path
    figures["arrivals"] = arrivals
    return mode, corner, figures


def judge_clock(path, tiles, tile_count):
    """Insertion delay and skew of the late rise arrivals at every register clock pin."""
    late = []
    per_tile = {tile: 0 for tile in tiles}
    with open(path) as table:
        next(table)
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                return None, "unparsed arrival line: %s" % line.strip()
            try:
                value = float(words[1])
            except ValueError:
                return None, "no arrival at %s" % words[0]
            late.append(value)
            for tile in tiles:
                if words[0].startswith(tile + "/"):
                    per_tile[tile] += 1
    if not late:
        return None, "no register clock pins"
    empty = [tile for tile, count in per_tile.items() if count == 0]
    if len(tiles) != tile_count or empty:
        return None, "%d tiles found, registers missing in %s" % (len(tiles), ", ".join(empty) or "none")
    return (max(late), max(late) - min(late), len(late)), ""


def tile_names(log_text):
    return re.findall(r"^FLAT tile (\S+)", log_text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="abe_top")
    parser.add_argument("--tile", default="abe_tile")
    parser.add_argument("--top-netlist", default="build/signoff/abe_top/layout/final.v")
    parser.add_argument("--tile-netlist", default="build/signoff/abe_tile/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/abe_top/parasitics/{corner}.spef")
    parser.add_argument("--tile-spef", default="build/signoff/abe_tile/parasitics/{corner}.spef")
    parser.add_argument("--tile-count", type=int, default=8)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without extraction; the result is an estimate and never passes")
    parser.add_argument("--sdc", default="constraints/abe_top_{mode}.sdc")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--clock-mode", default="func")
    parser.add_argument("--clock-corner", default="SS")
    parser.add_argument("--timer", default=os.environ.get("ABE_TIMER", "sta"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()

    modes = args.modes.split(",")
    corners = args.corners.split(",")
    inputs = [args.top_netlist, args.tile_netlist] + [args.sdc.format(mode=mode) for mode in modes]
    inputs += [path for corner in corners for path in liberty_files(corner)]
    if not args.no_parasitics:
        inputs += [pattern.format(corner=c) for pattern in (args.top_spef, args.tile_spef) for c in corners]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("flat_timing FAIL: missing input %s" % ", ".join(missing))
        return 1
    os.makedirs(args.out, exist_ok=True)

    jobs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args, job[0], job[1], args.out), jobs))

    failures = []
    worst = None
    print("%-6s %-3s %10s %12s %10s %12s" % ("mode", "cor", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for mode, corner, figures in results:
        keys = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
        if figures["status"] != 0 or not figures["done"] or any(k not in figures for k in keys):
            failures.append("%s %s did not finish (%s), see %s" % (mode, corner, figures["status"], figures["log"]))
            print("%-6s %-3s %s" % (mode, corner, "no result"))
            continue
        if int(figures.get("tiles", 0)) != args.tile_count:
            failures.append("%s %s links %s tiles, not %d" % (mode, corner, figures.get("tiles"), args.tile_count))
        print("%-6s %-3s %10.1f %12.1f %10.1f %12.1f" % (mode, corner, *(figures[k] for k in keys)))
        for check in ("setup", "hold"):
            wns = figures[check + "_wns"]
            if worst is None or wns < worst[0]:
                worst = (wns, "%s %s %s" % (check, mode, corner))
            if wns < 0:
                failures.append("%s %s %s WNS %.1f ps" % (check, mode, corner, wns))

    estimate = args.no_parasitics
    if estimate:
        print("note: no extracted parasitics were read, so every figure is an estimate")
    worst_text = "worst slack %.1f ps (%s)" % worst if worst else "no slack figure"
    verdict = "FAIL" if failures or estimate else "PASS"
    reason = "; ".join(failures[:6]) if failures else ("estimate only" if estimate else "")
    print("flat_timing %s: %s, limit 0 ps in %d modes at %d corners%s" % (
        verdict, worst_text, len(modes), len(corners), ("; " + reason) if reason else ""))

    # Spare registers must be on no clock in any mode. The count of their
    # clock pins must be in every log, so that a run that lost it fails.
    spare_faults = []
    spare_pins = None
    for mode, corner, figures in results:
        if "spare_pins" not in figures:
            spare_faults.append("no spare count in the %s %s run" % (mode, corner))
        elif (mode, corner) == (args.clock_mode, args.clock_corner):
            spare_pins = figures["spare_pins"]
        for clock, pin in figures["spares_on_clock"]:
            spare_faults.append("spare pin %s on %s in %s %s" % (pin, clock, mode, corner))

    clock_status = 0
    clock_run = [f for m, c, f in results if (m, c) == (args.clock_mode, args.clock_corner)]
    if clock_run and clock_run[0]["arrivals"]:
        with open(clock_run[0]["log"], errors="replace") as log:
            tiles = tile_names(log.read())
        if not os.path.exists(clock_run[0]["arrivals"]):
            print("clock_tree FAIL: no arrival table from the %s %s run" % (args.clock_mode, args.clock_corner))
            clock_status = 1
        else:
            figures, problem = judge_clock(clock_run[0]["arrivals"], tiles, args.tile_count)
            if figures is None:
                print("clock_tree FAIL: %s" % problem)
                clock_status = 1
            else:
                insertion, skew, count = figures
                passed = (insertion <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS and not estimate
                          and not spare_faults)
                spares = "; " + "; ".join(spare_faults[:6]) if spare_faults else \
                    ", %d spare register clock pins on no clock" % spare_pins
                print("clock_tree %s: insertion %.1f ps limit %.0f ps, skew %.1f ps limit %.0f ps, over %d register clock pins in the top and %d tiles (%s %s)%s%s" % (
                    "PASS" if passed else "FAIL", insertion, INSERTION_LIMIT_PS, skew, SKEW_LIMIT_PS, count, len(tiles),
                    args.clock_mode, args.clock_corner, spares, "; estimate without parasitics" if estimate else ""))
                clock_status = 0 if passed else 1
    elif args.clock_mode in modes and args.clock_corner in corners:
        print("clock_tree FAIL: the %s %s run gave no arrivals" % (args.clock_mode, args.clock_corner))
        clock_status = 1
    return 1 if verdict == "FAIL" or clock_status else 0


if __name__ == "__main__":
    sys.exit(main())

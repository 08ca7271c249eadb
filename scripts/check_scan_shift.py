#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and see it arrive after the chain's length."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_inputs import netlist_files, simulate  # noqa: E402

EXTRA_CYCLES = 64
HALF_PERIOD_NS = 5.0


def read_chains(path):
    """Lines of scan input, scan output, flop count, clock port and, optionally, inversions=N.

    Every SDFH flop inverts, so a chain inverts once for each flop unless the list says otherwise."""
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) not in (4, 5) or not words[2].isdigit() or int(words[2]) < 1:
                raise ValueError("%s line %d unparsed: %s" % (path, number, line.strip()))
            inversions = int(words[2])
            if len(words) == 5:
                match = re.match(r"inversions=(\d+)$", words[4])
                if not match:
                    raise ValueError("%s line %d unparsed: %s" % (path, number, line.strip()))
                inversions = int(match.group(1))
            chains.append({"in": words[0], "out": words[1], "length": int(words[2]),
                           "clock": words[3], "invert": inversions % 2})
    if not chains:
        raise ValueError("%s lists no chains" % path)
    return chains


def port(name):
    match = re.match(r"([A-Za-z_]\w*)(?:\[(\d+)\])?$", name)
    if not match:
        raise ValueError("port %s unparsed" % name)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def bench(top, chains, holds):
    widths = {}
    for chain in chains:
        for key in ("in", "out"):
            base, bit = port(chain[key])
            widths[base] = max(widths.get(base, 0), 0 if bit is None else bit + 1)
    clocks = sorted({chain["clock"] for chain in chains})
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["module scan_shift_tb;", ""]
    for base, width in sorted(widths.items()):
        lines.append("  logic %s%s;" % ("[%d:0] " % (width - 1) if width else "", base))
    for clock in clocks:
        lines.append("  logic %s = 1'b0;" % clock)
    for name, value in holds:
        lines.append("  logic %s = 1'b%s;" % (name, value))
    lines += ["  bit pattern [%d][1:%d];" % (len(chains), cycles), "  int errors [%d];" % len(chains), "",
              "  %s dut (" % top]
    connections = ["    .%s(%s)" % (base, base) for base in sorted(widths)]
    connections += ["    .%s(%s)" % (clock, clock) for clock in clocks]
    connections += ["    .%s(%s)" % (name, name) for name, _ in holds]
    lines += [",\n".join(connections), "  );", ""]
    lines += ["  initial begin", "    for (int k = 0; k < %d; k++) begin" % len(chains),
              "      errors[k] = 0;", "      for (int t = 1; t <= %d; t++) pattern[k][t] = $urandom() & 1;" % cycles,
              "    end", "    for (int t = 1; t <= %d; t++) begin" % cycles]
    for k, chain in enumerate(chains):
        lines.append("      %s = pattern[%d][t];" % (chain["in"], k))
    lines.append("      #%.1f;" % HALF_PERIOD_NS)
    lines += ["      %s = 1'b1;" % clock for clock in clocks]
    lines.append("      #%.1f;" % (HALF_PERIOD_NS - 1))
    for k, chain in enumerate(chains):
        lines += ["      if (t >= %d && %s !== (pattern[%d][t - %d] ^ 1'b%d)) begin" % (
                      chain["length"], chain["out"], k, chain["length"] - 1, chain["invert"]),
                  "        if (errors[%d] == 0) $display(\"SCAN chain %d (%s) first differs after edge %%0d: %%b\", t, %s);" % (
                      k, k, chain["out"], chain["out"]),
                  "        errors[%d]++;" % k, "      end"]
    lines.append("      #1.0;")
    lines += ["      %s = 1'b0;" % clock for clock in clocks]
    lines += ["    end"]
    lines += ["    for (int k = 0; k < %d; k++) if (errors[k] == 0) $display(\"SCAN chain %%0d good\", k);" % len(chains),
              "    $display(\"SCAN done\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="abe_top")
    parser.add_argument("--chains", required=True, help="chain list, one chain a line")
    parser.add_argument("--hold", default="test_mode=1,scan_en=1,core_rst_n=1,fab_rst_n=1,mbist_en=0",
                        help="inputs held through the shift")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/scan_shift")
    args = parser.parse_args()

    missing = [path for path in args.netlist + [args.chains] if not os.path.exists(path)]
    if missing:
        print("scan_shift FAIL: missing %s" % ", ".join(missing))
        return 1
    try:
        chains = read_chains(args.chains)
        holds = [tuple(item.split("=")) for item in args.hold.split(",") if item]
        if any(len(item) != 2 or item[1] not in ("0", "1") for item in holds):
            raise ValueError("--hold unparsed: %s" % args.hold)
        text, cycles = bench(args.top, chains, holds)
        files = netlist_files(args.netlist, args.out)
    except (ValueError, FileNotFoundError) as error:
        print("scan_shift FAIL: %s" % error)
        return 1
    os.makedirs(args.out, exist_ok=True)
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as stream:
        stream.write(text)

    status, log, log_path = simulate(args.out, "scan_shift_tb", files + [bench_path], [], args.timeout)
    good = {int(k) for k in re.findall(r"^SCAN chain (\d+) good$", log, re.M)}
    bad = re.findall(r"^SCAN chain (\d+) \((\S+)\) first differs.*$", log, re.M)
    longest = max(chain["length"] for chain in chains)
    if status != 0 or "SCAN done" not in log or len(good) + len(bad) != len(chains):
        print("scan_shift FAIL: the run ended with %s before judging every chain, see %s" % (status, log_path))
        return 1
    if bad:
        print("scan_shift FAIL: %d of %d chains differ (%s), longest %d flops, %d shift cycles, see %s" % (
            len(bad), len(chains), ", ".join(out for _, out in bad[:6]), longest, cycles, log_path))
        return 1
    print("scan_shift PASS: %d of %d chains shift exactly their length, longest %d flops, %d shift cycles" % (
        len(good), len(chains), longest, cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())

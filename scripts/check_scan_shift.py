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

# SPARE CELLS
# Spares are found by the prefix of their instance name alone. They are in no
# chain, so the chain list never counts them. A spare scan flop whose SI is on
# a net other than a spare tie net, or whose output reaches any other pin,
# fails the check.
SPARE_PREFIX = "spare_"
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
CONSTANT = re.compile(r"^\d*'[bB][01]$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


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


def net_names(text):
    return [name.strip().lstrip("\\") for name in text.strip().strip("{}").split(",") if name.strip()]


def netlist_modules(path):
    """Instances of each module of a structural netlist, with the number of pins, ports and assigns on each net."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        instances = {}
        users = {}
        ports = set(net_names(match.group(2)))
        for statement in match.group(3).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in DECLARATIONS:
                if words[0] in ("input", "output", "inout"):
                    ports.update(net_names(re.sub(r"^\s*\w+\s*(\[[^]]*\])?", "", statement)))
                continue
            if words[0] == "assign":
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement[statement.index("assign") + 6:]):
                    users[name.lstrip("\\")] = users.get(name.lstrip("\\"), 0) + 1
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError("%s: statement unparsed: %s" % (path, " ".join(words)[:80]))
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                pins[pin] = net_names(net)
                for name in pins[pin]:
                    users[name] = users.get(name, 0) + 1
            instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
        for name in list(users):
            if name in ports or re.sub(r"\[\d+\]$", "", name) in ports:
                users[name] += 1
        modules[match.group(1)] = (instances, users)
    if not modules:
        raise ValueError("%s holds no module" % path)
    return modules


def spare_flops(paths, pattern=FLOP):
    """Spare flops of each module definition, by prefix, and the faults of spare scan flops that a chain reaches."""
    found = {}
    faults = []
    for path in paths:
        for module, (instances, users) in netlist_modules(path).items():
            for name, (master, pins) in sorted(instances.items()):
                if not name.startswith(SPARE_PREFIX) or not pattern.match(master):
                    continue
                found.setdefault(module, []).append(name)
                if not SCAN_FLOP.match(master):
                    continue
                for net in pins.get("SI", []):
                    if not (net.startswith(SPARE_PREFIX) or CONSTANT.match(net)):
                        faults.append("spare %s.%s takes SI from %s" % (module, name, net))
                for pin in ("Q", "QN"):
                    for net in pins.get(pin, []):
                        if users.get(net, 0) > 1:
                            faults.append("spare %s.%s drives %s" % (module, name, net))
    return found, faults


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
        spares, spare_faults = spare_flops(args.netlist, SCAN_FLOP)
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
    spare_text = "spare scan flops on no chain: %s" % (
        ", ".join("%d in %s" % (len(names), module) for module, names in sorted(spares.items())) or "none")
    if bad:
        print("scan_shift FAIL: %d of %d chains differ (%s), longest %d flops, %d shift cycles%s, see %s" % (
            len(bad), len(chains), ", ".join(out for _, out in bad[:6]), longest, cycles,
            "".join("; " + fault for fault in spare_faults[:6]), log_path))
        return 1
    if spare_faults:
        print("scan_shift FAIL: spare scan flops on a chain (%s), though %d of %d chains shift their length" % (
            "; ".join(spare_faults[:6]), len(good), len(chains)))
        return 1
    print("scan_shift PASS: %d of %d chains shift exactly their length, longest %d flops, %d shift cycles, %s" % (
        len(good), len(chains), longest, cycles, spare_text))
    return 0


if __name__ == "__main__":
    sys.exit(main())

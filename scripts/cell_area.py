#!/usr/bin/env python3
"""Cell area of a routed level by class, against the netlist that synthesis wrote."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, PHYSICAL, PLATFORM, Def, read_lef_sizes  # noqa: E402

ROW_HEIGHT = 0.27
FLOP = re.compile(r"^(SDFH|DFFHQN|DFFHQ|DFFL|DHL|DLL|ICG)")
DRIVE = re.compile(r"^(.*?)(x\d+\w*|xp\d+)_ASAP7_75t_(R|L|SL)$")
SYNTH_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
SCAN_SWAP = {"DFFHQN": "SDFH"}

# CLASSES OF INSERTED CELLS
# The layout tool names what it adds after the step that adds it. Spares are
# a class of their own, found by their prefix alone, since synthesis never
# wrote them and they would otherwise count as repair buffers.
INSERTED = [
    ("spare cells", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|.*_port_buffer)$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clone|cts)")),
    ("logic remapped by repair", re.compile(r"^remap\d+$")),
]


def master_parts(master):
    match = DRIVE.match(master)
    if not match:
        return master, "", ""
    return match.group(1), match.group(2), match.group(3)


def function_of(master):
    family = master_parts(master)[0]
    for name, pattern in [
        ("scan flops", r"^SDFH"), ("clock gates", r"^ICG"), ("inverters", r"^INV"), ("buffers", r"^(BUF|HB)"),
        ("adders", r"^(FA|HA|MAJ)"), ("xor", r"^(XOR|XNOR)"), ("and-or", r"^(AO|OA|AOI|OAI)"),
        ("nand-nor", r"^(NAND|NOR)"), ("and-or plain", r"^(AND|OR)"), ("tie", r"^TIE")]:
        if re.match(pattern, family):
            return name
    return "other"


def synthesized_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    masters = {}
    for master, name in SYNTH_CELL.findall(text):
        masters[name.lstrip("\\")] = master
    return masters


def def_name(name):
    return name.replace("\\", "")


def unit_of(name):
    scope = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[]", scope) if "." in name else "(top of level)"


class Level:
    def __init__(self, layout, sizes):
        self.layout = layout
        self.sizes = sizes
        self.drivers = {}
        self.loads = defaultdict(list)
        self.nets = {}
        for net, terminals in layout.nets.items():
            # Routing points in the net's wiring read as pairs too
            self.nets[net] = [(instance, terminal) for instance, terminal in terminals
                              if instance in layout.components]
        for net, terminals in self.nets.items():
            for instance, terminal in terminals:
                master = layout.components.get(instance, (None,))[0]
                if master and terminal in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                    self.drivers[net] = (instance, terminal)
                else:
                    self.loads[net].append((instance, terminal))
        self.output_net = {}
        self.input_net = {}
        for net, terminals in self.nets.items():
            for instance, terminal in terminals:
                if terminal in ("Y",):
                    self.output_net[instance] = net
                elif terminal == "A":
                    self.input_net[instance] = net
        self.port_nets = {net: pins for net, pins in layout.net_pins.items()}

    def area(self, instance):
        master = self.layout.components[instance][0]
        width, height = self.sizes[master]
        return width * height

    def sinks(self, instance, through):
        """Final loads behind a buffer, following buffers whose name matches through."""
        found = []
        seen = set()
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.output_net.get(current)
            if net is None:
                continue
            for pin in self.port_nets.get(net, []):
                found.append(("PIN", pin))
            for load, terminal in self.loads[net]:
                if through.match(load) and terminal == "A":
                    stack.append(load)
                else:
                    found.append((load, terminal))
        return found

    def source(self, instance, through):
        """First driver ahead of a buffer chain whose names match through."""
        current = instance
        for _ in range(1000):
            net = self.input_net.get(current)
            if net is None:
                return ("?", "?")
            if net in self.port_nets:
                return ("PIN", self.port_nets[net][0])
            driver = self.drivers.get(net)
            if driver is None:
                return ("?", "?")
            if through.match(driver[0]):
                current = driver[0]
                continue
            return driver
        return ("?", "?")


def hold_path(level, instance, through):
    sinks = level.sinks(instance, through)
    driver = level.source(instance, through)
    driver_name = driver[0]
    if driver_name == "PIN" or re.match(r"^input\d+$", driver_name):
        return "from an input port"
    kinds = set()
    for load, terminal in sinks:
        if load == "PIN":
            kinds.add("to an output port")
        elif terminal == "SI":
            kinds.add("scan hop")
        elif terminal == "SE":
            kinds.add("scan enable")
        elif terminal == "D" and FLOP.match(level.layout.components[load][0]):
            kinds.add("functional")
        elif re.match(r"^output\d+$", load):
            kinds.add("to an output port")
        else:
            kinds.add("other")
    if len(kinds) == 1:
        return kinds.pop()
    if not kinds:
        return "unloaded"
    return "mixed"


def port_group(level, instance):
    net = level.input_net.get(instance)
    pins = level.port_nets.get(net, [])
    if not pins:
        net = level.output_net.get(instance)
        pins = level.port_nets.get(net, [])
    if not pins:
        return "(no port)"
    return re.sub(r"\[\d+\]$", "", pins[0])


def report(level, synthesized, out):
    layout = level.layout
    rows = sum((end - x) * ROW_HEIGHT for x, _, end in layout.rows)
    classes = defaultdict(lambda: [0, 0.0])
    detail = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    resized_count = 0
    resized_area = 0.0
    hold_chain = re.compile(r"^hold\d+$")
    for instance, (master, _) in sorted(layout.components.items()):
        if PHYSICAL.match(master) or master.startswith("fakeram") or master == "abe_tile":
            continue
        area = level.area(instance)
        inserted = None
        for name, pattern in INSERTED:
            if pattern.match(instance):
                inserted = name
                break
        original = synthesized.get(def_name(instance))
        if inserted is None and original is None:
            inserted = "timing repair buffers"
        if inserted == "hold buffers":
            key = hold_path(level, instance, hold_chain)
        elif inserted == "port buffers":
            key = port_group(level, instance)
        elif inserted in ("logic remapped by repair", "spare cells"):
            key = function_of(master)
        elif inserted is not None:
            key = master_parts(master)[0] + master_parts(master)[1]
        else:
            family = master_parts(original)[0]
            swapped = SCAN_SWAP.get(family, family)
            base = "%s%s_ASAP7_75t_%s" % (swapped, master_parts(original)[1], master_parts(master)[2])
            base_area = area
            if base in level.sizes:
                base_area = level.sizes[base][0] * level.sizes[base][1]
            if abs(area - base_area) > 1e-6:
                resized_count += 1
                resized_area += area - base_area
            area = base_area
            if FLOP.match(master):
                inserted = "flops and clock gates"
                key = master_parts(base)[0] + master_parts(base)[1]
            else:
                inserted = "logic at synthesized size"
                key = function_of(master)
        classes[inserted][0] += 1
        classes[inserted][1] += area
        detail[inserted][key][0] += 1
        detail[inserted][key][1] += area
    classes["upsizing by repair"] = [resized_count, resized_area]
    total = sum(area for _, area in classes.values())

    order = ["flops and clock gates", "logic at synthesized size", "logic remapped by repair", "upsizing by repair",
             "timing repair buffers",
             "hold buffers", "port buffers", "clock tree", "spare cells"]
    print("%-34s %8s %10s %7s" % ("class", "cells", "um2", "points"), file=out)
    for name in order:
        count, area = classes.get(name, [0, 0.0])
        print("%-34s %8d %10.1f %7.2f" % (name, count, area, 100 * area / rows), file=out)
    print("%-34s %8s %10.1f %7.2f" % ("total over rows of %.1f um2" % rows, "", total, 100 * total / rows),
          file=out)
    for name in order:
        if name not in detail:
            continue
        print("", file=out)
        print(name, file=out)
        entries = sorted(detail[name].items(), key=lambda item: -item[1][1])
        for key, (count, area) in entries[:25]:
            print("  %-44s %7d %9.1f %6.2f" % (key, count, area, 100 * area / rows), file=out)
        rest = entries[25:]
        if rest:
            print("  %-44s %7d %9.1f %6.2f" % ("%d more" % len(rest), sum(c for _, (c, _) in rest),
                                                sum(a for _, (_, a) in rest), 100 * sum(a for _, (_, a) in rest) / rows),
                  file=out)
    return total, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="netlist as synthesis wrote it")
    parser.add_argument("--out")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    missing = [path for path in lefs + [args.def_file, args.netlist] if not os.path.exists(path)]
    if missing:
        print("cell area: missing %s" % ", ".join(missing))
        return 1
    sizes = read_lef_sizes(lefs)
    layout = Def(args.def_file)
    unknown = sorted({master for master, _ in layout.components.values()
                      if master not in sizes and not master.startswith("fakeram") and master != "abe_tile"})
    if unknown:
        print("cell area: no LEF size for %s" % ", ".join(unknown))
        return 1
    synthesized = synthesized_masters(args.netlist)
    if not synthesized:
        print("cell area: no cells read from %s" % args.netlist)
        return 1
    synthesized = {def_name(name): master for name, master in synthesized.items()}
    level = Level(layout, sizes)
    out = open(args.out, "w") if args.out else sys.stdout
    report(level, synthesized, out)
    if args.out:
        out.close()
        print(open(args.out).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

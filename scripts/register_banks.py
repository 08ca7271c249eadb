#!/usr/bin/env python3
"""Register banks that hold their value under an enable, from a final netlist and its power run."""

import argparse
import collections
import glob
import gzip
import multiprocessing
import os
import random
import re
import zlib
import sys

PATTERN_BITS = 4096
SIDE_DEPTH = 4
CONE_LIMIT = 40000
ANALYSIS_LIMIT = 2000
MIN_BITS = 8
MIN_PATTERNS = 32

# Spare flops and clock gates have their inputs tied and drive nothing, so
# they hold no bank and take no clock power. They are left out by the prefix
# of their instance name alone, and counted.
SPARE_PREFIX = "spare_"


class InputError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.gating = False
        self.functions = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
    if not names <= set(inputs):
        return None
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: "v[%r]" % match.group(0), expression)
    return eval("lambda v, m: (%s) & m" % expression)


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|ff_bank|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|capacitance|clock|clock_gating_integrated_cell|state_function)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as stream:
            for line in stream:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        cell_depth = depth
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = {"direction": None, "function": None, "capacitance": 0.0, "clock": False}
                        cell.pins[name] = pin
                        pin_depth = depth
                    elif kind in ("ff", "latch", "ff_bank", "statetable") and cell is not None:
                        cell.sequential = True
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.gating = True
                            cell.sequential = True
                        elif pin is not None:
                            if key == "capacitance":
                                pin[key] = float(value)
                            elif key == "clock":
                                pin[key] = value.strip() == "true"
                            elif key in ("direction", "function"):
                                pin[key] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        inputs = [name for name, pin in cell.pins.items() if pin["direction"] == "input"]
        for name, pin in cell.pins.items():
            if pin["direction"] == "output" and pin["function"] and not cell.sequential:
                function = compile_function(pin["function"], inputs)
                if function is not None:
                    cell.functions[name] = (function, re.findall(r"[A-Za-z_][A-Za-z0-9_]*", pin["function"]))
    if not cells:
        raise InputError("no cells in %s" % " ".join(paths))
    return cells


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}:;,.=])|(\S)")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = {}


def tokenize(text, path):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, name, number, punctuation, other = match.groups()
        if other is not None:
            raise InputError("%s line %d: unexpected character %r" % (path, line, other))
        if escaped is not None:
            tokens.append(("id", escaped, line))
        elif name is not None:
            tokens.append(("id", name, line))
        elif number is not None:
            tokens.append(("num", number, line))
        else:
            tokens.append(("p", punctuation, line))
    return tokens


def read_netlist(path):
    with open(path) as stream:
        tokens = tokenize(stream.read(), path)
    netlist = Netlist()
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise InputError("%s line %d: %s" % (path, line, message))

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            fail("expected %r" % value)
        index += 1

    def net_reference():
        nonlocal index
        if index >= len(tokens):
            fail("net expected")
        kind, value, _ = tokens[index]
        if kind == "num":
            index += 1
            match = re.match(r"\d+'[bB]([01])$", value)
            if not match:
                fail("constant %s unsupported" % value)
            return ["1'b" + match.group(1)]
        if value == "{":
            index += 1
            bits = []
            while True:
                bits += net_reference()
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if kind != "id":
            fail("net expected")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            index += 1
            high = tokens[index][1]
            index += 1
            if tokens[index][1] == ":":
                low = tokens[index + 1][1]
                index += 2
                expect("]")
                step = 1 if int(high) >= int(low) else -1
                return ["%s[%d]" % (value, bit) for bit in range(int(high), int(low) - step, -step)]
            expect("]")
            return ["%s[%s]" % (value, high)]
        return [value]

    modules = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if value == "module":
            modules += 1
            if modules > 1:
                fail("more than one module; a flat netlist is expected")
            while tokens[index][1] != ";":
                index += 1
            index += 1
        elif value == "endmodule":
            index += 1
        elif value in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index][1] == "[":
                high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                if tokens[index + 2][1] != ":" or tokens[index + 4][1] != "]":
                    fail("range expected")
                width = (high, low)
                index += 5
            names = []
            while True:
                if tokens[index][0] != "id":
                    fail("name expected")
                names.append(tokens[index][1])
                index += 1
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(";")
                break
            if value != "wire":
                for name in names:
                    if width is None:
                        netlist.ports[name] = value
                    else:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[0], width[1] - step, -step):
                            netlist.ports["%s[%d]" % (name, bit)] = value
        elif value == "assign":
            index += 1
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            if len(left) != len(right):
                fail("assign widths differ")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif kind == "id":
            cell = value
            index += 1
            if tokens[index][0] != "id":
                fail("instance name expected after %s" % cell)
            name = tokens[index][1]
            index += 1
            expect("(")
            connections = {}
            while tokens[index][1] != ")":
                expect(".")
                if tokens[index][0] != "id":
                    fail("pin name expected")
                pin = tokens[index][1]
                index += 1
                expect("(")
                bits = net_reference() if tokens[index][1] != ")" else []
                expect(")")
                connections[pin] = bits
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances[name] = (cell, connections)
        else:
            fail("unparsed statement at %r" % value)
    if modules != 1 or not netlist.instances:
        raise InputError("%s holds no module with instances" % path)
    return netlist


class Design:
    """Nets with their driver and loads, over the kit's cells."""

    def __init__(self, netlist, cells):
        self.cells = cells
        self.cell_of = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = netlist.ports
        missing = collections.Counter()

        def resolve(net):
            seen = 0
            while net in netlist.aliases:
                net = netlist.aliases[net]
                seen += 1
                if seen > 100:
                    raise InputError("assign loop at %s" % net)
            return net

        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                missing[cell_name] += 1
                continue
            self.cell_of[name] = cell
            inputs = {}
            outputs = {}
            for pin, bits in connections.items():
                if pin not in cell.pins:
                    raise InputError("%s: pin %s not in cell %s" % (name, pin, cell_name))
                direction = cell.pins[pin]["direction"]
                for position, net in enumerate(bits):
                    net = resolve(net)
                    key = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                    if direction == "output":
                        outputs[key] = net
                        if net in self.driver:
                            raise InputError("net %s has two drivers" % net)
                        self.driver[net] = (name, key)
                    elif direction == "input":
                        inputs[key] = net
                        self.loads[net].append((name, key))
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        if missing:
            raise InputError("cells without Liberty: %s" % ", ".join(
                "%s (%d)" % item for item in sorted(missing.items())))

    def is_combinational(self, instance):
        cell = self.cell_of[instance]
        return not cell.sequential and bool(cell.functions) and len(cell.functions) == len(self.outputs[instance])

    def buffer_polarity(self, instance):
        cell = self.cell_of[instance]
        if cell.sequential or len(cell.functions) != 1 or len(self.inputs[instance]) != 1:
            return None
        function = next(iter(cell.pins[pin]["function"] for pin in cell.functions))
        text = function.replace("(", "").replace(")", "").strip()
        if re.fullmatch(r"[A-Za-z0-9_]+", text):
            return 1
        if re.fullmatch(r"![A-Za-z0-9_]+", text):
            return 0
        return None


# ACTIVITY AND POWER

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name).replace("/", ".")


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("namespace ") or line.startswith("proc ") or line.startswith("set ::so::") and "activity(" not in line:
                continue
            if line.startswith("foreach "):
                finished = True
                break
            match = pattern.match(line)
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                raise InputError("%s line %d unparsed" % (path, number))
    if not activity:
        raise InputError("%s holds no pins" % path)

    # A file cut short loses the loop that applies it.
    if not finished:
        raise InputError("%s ends before the loop that applies it; truncated" % path)
    return activity


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError("%s: unexpected header %s" % (path, "\t".join(header)))
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                power[words[0]] = float(words[5])
            except ValueError:
                raise InputError("%s line %d unparsed" % (path, number))
    if not power:
        raise InputError("%s holds no instances" % path)
    return power


# NAMES

def split_path(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "["
        depth -= character == "]"
        current += character
    parts.append(current)
    return parts


def register_of(flop):
    """Unit and register of a flop kept under its RTL name."""
    base = flop.split("$")[0]
    parts = split_path(base)
    last = 0
    for position, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            last = position + 1
    unit = ".".join(parts[:last]) or "(level)"
    register = ".".join(parts[last:])
    register = re.sub(r"\[\d+\]$", "", register)
    return unit, register


def collapse(names):
    names = sorted(set(names))
    if len(names) <= 3:
        return ",".join(names)
    folded = sorted(set(re.sub(r"\[\d+\]", "[*]", name) for name in names))
    if len(folded) <= 6:
        return ",".join(folded)
    return ",".join(folded[:6]) + ",... (%d names)" % len(folded)


# ANALYSIS

class Analyzer:
    def __init__(self, design, activity, own_register):
        self.design = design
        self.activity = activity
        self.own_register = own_register
        self.constant = {}
        for net, (instance, pin) in design.driver.items():
            entry = activity.get("%s.%s" % (instance, pin))
            if entry and entry[0] == 0.0 and entry[1] in (0.0, 1.0):
                self.constant[net] = int(entry[1])
        for net, direction in design.ports.items():
            entry = activity.get(net)
            if direction == "input" and entry and entry[0] == 0.0 and entry[1] in (0.0, 1.0):
                self.constant[net] = int(entry[1])
        self.buffers = {instance: design.buffer_polarity(instance) for instance in design.cell_of}
        self.constant["1'b0"] = 0
        self.constant["1'b1"] = 1

    def combinational_driver(self, net):
        driver = self.design.driver.get(net)
        if driver and self.design.is_combinational(driver[0]):
            return driver[0]
        return None

    def classify(self, flop):
        design = self.design
        inputs = design.inputs[flop]
        outputs = design.outputs[flop]
        if "D" not in inputs or not outputs:
            return {"class": "unanalyzed", "reason": "no D or output pin connected"}
        data = inputs["D"]
        if "QN" in outputs:
            own, inverted = outputs["QN"], True
        elif "Q" in outputs:
            own, inverted = outputs["Q"], False
        else:
            return {"class": "unanalyzed", "reason": "output pin neither Q nor QN"}

        # Backward cone of D
        cone = set()
        reached = False
        stack = [data]
        seen = {data}
        while stack:
            net = stack.pop()
            if net == own:
                reached = True
                continue
            instance = self.combinational_driver(net)
            if instance is None or instance in cone:
                continue
            cone.add(instance)
            if len(cone) > CONE_LIMIT:
                return {"class": "unanalyzed", "reason": "D cone over %d cells" % CONE_LIMIT}
            for source in design.inputs[instance].values():
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        if not reached:
            return {"class": "free"}

        # Cells on the paths from the own output to D
        feedback = set()
        stack = [own]
        seen = {own}
        while stack:
            net = stack.pop()
            for instance, _ in design.loads.get(net, ()):
                if instance in cone and instance not in feedback:
                    feedback.add(instance)
                    for target in design.outputs[instance].values():
                        if target not in seen:
                            seen.add(target)
                            stack.append(target)

        # Side inputs a few levels back
        analysis = set(feedback)
        frontier = [net for instance in feedback for net in design.inputs[instance].values()]
        for _ in range(SIDE_DEPTH):
            following = []
            for net in frontier:
                instance = self.combinational_driver(net)

                # Buffer and inverter chains count as no level.
                while instance is not None and instance not in analysis and net != own and self.buffers.get(instance) is not None:
                    analysis.add(instance)
                    net = next(iter(design.inputs[instance].values()))
                    instance = self.combinational_driver(net)
                if instance is None or instance in analysis or net == own:
                    continue
                analysis.add(instance)
                following.extend(design.inputs[instance].values())
            frontier = following
            if len(analysis) > ANALYSIS_LIMIT:
                return {"class": "unanalyzed", "reason": "hold cone over %d cells" % ANALYSIS_LIMIT}

        order = []
        state = {}

        def visit(instance):
            stack = [(instance, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                for net in design.inputs[current].values():
                    driver = design.driver.get(net)
                    if driver and driver[0] in analysis and not state.get(driver[0]) and net != own:
                        stack.append((driver[0], False))

        for instance in sorted(analysis):
            visit(instance)
        driven = {net: instance for instance in analysis for net in design.outputs[instance].values()}
        leaves = sorted({net for instance in analysis for net in design.inputs[instance].values()
                         if net not in driven or net == own})

        # Nets by distance from D
        distance = {data: 0}
        queue = collections.deque([data])
        while queue:
            net = queue.popleft()
            instance = driven.get(net)
            if instance is None:
                continue
            for source in design.inputs[instance].values():
                if source not in distance:
                    distance[source] = distance[net] + 1
                    queue.append(source)

        mask = (1 << PATTERN_BITS) - 1
        generator = random.Random(zlib.crc32(flop.encode()))
        base = {net: generator.getrandbits(PATTERN_BITS) for net in leaves}
        looped = {net for instance in feedback for net in design.outputs[instance].values()}

        def generator_bits(net):
            return random.Random(zlib.crc32(net.encode())).getrandbits(PATTERN_BITS)

        def evaluate(released):
            values = dict(base)
            downstream = set()
            if released is not None:
                downstream.add(released)
                for instance in order:
                    if any(net in downstream for net in design.inputs[instance].values()):
                        downstream.update(design.outputs[instance].values())
            for net in leaves:
                if net in self.constant and net != own and net != released:
                    values[net] = mask if self.constant[net] else 0
            for instance in order:
                cell = design.cell_of[instance]
                arguments = {pin: values.get(net, 0) for pin, net in design.inputs[instance].items()}
                for pin, net in design.outputs[instance].items():
                    if net == released:
                        values[net] = base.get(net) or generator_bits(net)
                        continue
                    if net in self.constant and net not in looped and net not in downstream:
                        values[net] = mask if self.constant[net] else 0
                        continue
                    function, _ = cell.functions[pin]
                    values[net] = function(arguments, mask)
            own_value = values[own] ^ mask if inverted else values[own]
            return values, values[data] ^ own_value

        # A net holds the flop when D equals Q in every pattern where the net is at one value, and not in all others.
        def holding(values, mismatch, net):
            found = None
            for value in (0, 1):
                selected = values[net] if value else values[net] ^ mask
                count = bin(selected).count("1")
                if count < MIN_PATTERNS or mismatch & selected or not mismatch & ~selected & mask:
                    continue
                found = (value, count)
            return found

        candidates = [net for net in distance if net != own and net != data and net not in looped]
        values, mismatch = evaluate(None)
        chosen = []
        for net in candidates:
            if net in self.constant:
                continue
            found = holding(values, mismatch, net)
            if found:
                chosen.append(((self.own_register(net, flop), -found[1], distance[net], net), net, found[0]))
        for net in candidates:
            if net in self.constant:
                released, difference = evaluate(net)
                found = holding(released, difference, net)
                if found:
                    chosen.append(((self.own_register(net, flop), -found[1], distance[net], net), net, found[0]))
        chosen.sort()
        exclusive = set()
        for instance in feedback:
            targets = design.outputs[instance].values()
            if all(load in feedback or (load == flop and pin == "D")
                   for target in targets for load, pin in design.loads.get(target, ())):
                exclusive.add(instance)
        if not chosen:
            return {"class": "feedback", "reason": "no single net holds D at Q within %d levels" % SIDE_DEPTH}
        return {"class": "hold", "nets": [(net, value) for _, net, value in chosen], "logic": sorted(exclusive)}


def canonical(design, net, hold_value):
    """Root of a buffer and inverter chain, with the value that holds there."""
    path = []
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return net, hold_value, path
        polarity = design.buffer_polarity(driver[0])
        if polarity is None:
            return net, hold_value, path
        path.append(driver[0])
        net = next(iter(design.inputs[driver[0]].values()))
        if polarity == 0:
            hold_value ^= 1


# CLOCKS

def clock_tree(design, power, sinks):
    """Clock tree cells and each sink's share of their power, split by clock pin capacitance."""
    children = collections.defaultdict(list)
    tree = set()
    parent_of = {}
    sink_cap = {}
    for instance, pin in sinks:
        cap = design.cell_of[instance].pins[pin]["capacitance"]
        sink_cap[(instance, pin)] = cap
        net = design.inputs[instance][pin]
        node = (instance, pin)
        while True:
            driver = design.driver.get(net)
            if driver is None:
                parent_of[node] = None
                break
            cell = design.cell_of[driver[0]]
            if cell.gating:
                source_pin = next((p for p, spec in cell.pins.items() if spec.get("clock")), "CLK")
            elif design.buffer_polarity(driver[0]) is not None:
                source_pin = next(iter(design.inputs[driver[0]]))
            else:
                parent_of[node] = None
                break
            parent_of[node] = driver[0]
            if driver[0] in tree:
                break
            tree.add(driver[0])
            node = driver[0]
            net = design.inputs[driver[0]][source_pin]
    for node, parent in parent_of.items():
        if parent is not None:
            children[parent].append(node)

    downstream = {}

    def cap_below(node):
        if node in downstream:
            return downstream[node]
        if node in sink_cap:
            total = sink_cap[node]
        else:
            total = 0.0
            stack = [node]
            order = []
            while stack:
                current = stack.pop()
                order.append(current)
                stack.extend(child for child in children[current] if child not in sink_cap and child not in downstream)
            for current in reversed(order):
                downstream[current] = sum(sink_cap[child] if child in sink_cap else downstream[child]
                                          for child in children[current])
            total = downstream[node]
        downstream[node] = total
        return total

    rate = {}

    def rate_of(node):
        chain = []
        while node is not None and node not in rate:
            chain.append(node)
            node = parent_of.get(node)
        base = rate[node] if node is not None else 0.0
        for current in reversed(chain):
            below = cap_below(current)
            base += power.get(current, 0.0) / below if below > 0 else 0.0
            rate[current] = base
        return base

    share = {}
    for sink in sinks:
        parent = parent_of.get(sink)
        share[sink] = rate_of(parent) * sink_cap[sink] if parent is not None else 0.0
    gate = {}
    for instance, pin in sinks:
        node = parent_of.get((instance, pin))
        gate[instance] = None
        while node is not None:
            if design.cell_of[node].gating:
                gate[instance] = node
                break
            node = parent_of.get(node)
    return tree, share, gate


# MAIN

def run_worker(flops):
    return [(flop, ANALYZER.classify(flop)) for flop in flops]


def main():
    global ANALYZER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name for the table")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--activity", required=True, help="activity.tcl of the power run")
    parser.add_argument("--instances", required=True, help="instances.tsv of the power run")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty files (default the kit's TT libraries)")
    parser.add_argument("--valid", help="TSV of unit, register and the RTL valid signal of free-running registers")
    parser.add_argument("--output", required=True, help="prefix of the written tables")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reset-pattern", default=r"(^|\.)(test_mode|scan_en|\w*rst_n)(\[|$)|reset|u_sync\.q",
                        help="sources of reset and test nets, which are not taken as enables")
    args = parser.parse_args()

    libraries = args.liberty
    if not any("asap7sc7p5t" in path for path in libraries):
        home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            for threshold in ("RVT", "LVT", "SLVT"):
                libraries += sorted(glob.glob("%s/platforms/asap7/lib/NLDM/asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (home, family, threshold)))
    inputs = [args.netlist, args.activity, args.instances] + libraries + ([args.valid] if args.valid else [])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("register_banks FAIL: missing %s" % ", ".join(missing))
        return 1
    try:
        cells = read_liberty(libraries)
        netlist = read_netlist(args.netlist)
        design = Design(netlist, cells)
        activity = read_activity(args.activity)
        power = read_instances(args.instances)
        valids = {}
        if args.valid:
            with open(args.valid) as stream:
                for number, line in enumerate(stream, start=1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    words = line.rstrip("\n").split("\t")
                    if len(words) != 3:
                        raise InputError("%s line %d unparsed" % (args.valid, number))
                    valids[(words[0], words[1])] = words[2]
    except (InputError, OSError, UnicodeDecodeError) as error:
        print("register_banks FAIL: %s" % error)
        return 1

    spares = sorted(name for name, cell in design.cell_of.items() if name.startswith(SPARE_PREFIX) and cell.sequential)
    flops = sorted(name for name, cell in design.cell_of.items()
                   if cell.sequential and not cell.gating and any(spec["clock"] for spec in cell.pins.values())
                   and "D" in cell.pins and not name.startswith(SPARE_PREFIX))
    missing_power = [flop for flop in flops if flop not in power]
    if missing_power:
        print("register_banks FAIL: %d flops missing from %s, first %s" % (len(missing_power), args.instances, missing_power[0]))
        return 1
    registers = {flop: register_of(flop) for flop in flops}
    flop_of_net = {}
    for flop in flops:
        for net in design.outputs[flop].values():
            flop_of_net[net] = flop

    def own_register(net, flop):
        source = flop_of_net.get(net)
        return source is not None and registers[source] == registers[flop]

    ANALYZER = Analyzer(design, activity, own_register)
    chunks = [flops[start::args.jobs * 8] for start in range(args.jobs * 8)]
    with multiprocessing.get_context("fork").Pool(max(1, min(4, args.jobs))) as pool:
        results = dict(item for chunk in pool.map(run_worker, chunks) for item in chunk)

    # Clock shares
    sinks = []
    for instance, cell in design.cell_of.items():
        if cell.gating or instance.startswith(SPARE_PREFIX):
            continue
        for pin, spec in cell.pins.items():
            if spec["clock"] and pin in design.inputs[instance]:
                sinks.append((instance, pin))
    tree, share, gate = clock_tree(design, power, sinks)
    clock_pin = {flop: next(pin for pin, spec in design.cell_of[flop].pins.items() if spec["clock"]) for flop in flops}
    tree_mw = 1e3 * sum(power.get(instance, 0.0) for instance in tree)
    gates = [instance for instance, cell in design.cell_of.items()
             if cell.gating and not instance.startswith(SPARE_PREFIX)]
    gate_mw = 1e3 * sum(power.get(instance, 0.0) for instance in gates) / len(gates) if gates else 0.0

    def pin_activity(instance, pin):
        entry = activity.get("%s.%s" % (instance, pin))
        if entry is None:
            raise InputError("no activity for %s.%s" % (instance, pin))
        return entry

    def net_probability(net):
        driver = design.driver.get(net)
        if driver:
            return pin_activity(*driver)[1]
        if net in activity:
            return activity[net][1]
        if net in ("1'b0", "1'b1"):
            return float(net[-1])
        raise InputError("no activity for net %s" % net)

    def source_set(net):
        found = set()
        stack = [net]
        seen = {net}
        visited = 0
        while stack and visited < CONE_LIMIT:
            current = stack.pop()
            driver = design.driver.get(current)
            if driver is None:
                found.add(current)
                continue
            if not design.is_combinational(driver[0]):
                found.add(".".join(part for part in register_of(driver[0]) if part != "(level)"))
                continue
            visited += 1
            for source in design.inputs[driver[0]].values():
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found

    def sources(net):
        return collapse(source_set(net))

    # Reset and test nets hold a flop too, but are not its enable.
    quiet = re.compile(args.reset_pattern)
    resetlike = {}

    def reset_only(net):
        if net not in resetlike:
            found = source_set(net)
            resetlike[net] = bool(found) and all(quiet.search(name) for name in found)
        return resetlike[net]

    def cycles(flop):
        transitions = pin_activity(flop, clock_pin[flop])[0]
        return transitions / 2

    # Banks
    banks = collections.defaultdict(list)
    logic_of_bank = collections.defaultdict(set)
    counts = collections.Counter()
    unclassified = []
    def load_duty(net, hold_value):
        probability = net_probability(net)
        return probability if hold_value == 0 else 1.0 - probability

    # The enable of a flop is the holding net that most bits of its register share.
    roots = {}
    votes = collections.defaultdict(collections.Counter)
    for flop in flops:
        result = results[flop]
        if result["class"] == "hold":
            roots[flop] = []
            for net, value in result["nets"]:
                root, hold_value, path = canonical(design, net, value)
                if all(item[0] != (root, hold_value) for item in roots[flop]):
                    roots[flop].append(((root, hold_value), path))
                    votes[registers[flop]][(root, hold_value)] += 1
    for flop in flops:
        result = results[flop]
        counts[result["class"]] += 1
        if result["class"] == "hold":
            tally = votes[registers[flop]]
            key, path = max(roots[flop], key=lambda item: (
                not reset_only(item[0][0]), tally[item[0]], -load_duty(*item[0]), item[0][0] not in ANALYZER.constant,
                -roots[flop].index(item)))
            banks[key].append(flop)
            logic_of_bank[key].update(result["logic"])
            logic_of_bank[key].update(path)
        elif result["class"] in ("feedback", "unanalyzed"):
            unclassified.append((flop, result["class"], result["reason"]))

    try:
        rows = []
        for (root, hold_value), members in banks.items():
            duty = load_duty(root, hold_value)
            flop_mw = 1e3 * sum(power[flop] for flop in members)
            logic_mw = 1e3 * sum(power.get(instance, 0.0) for instance in logic_of_bank[(root, hold_value)])
            clock_mw = 1e3 * sum(share[(flop, clock_pin[flop])] for flop in members)
            saving = (1.0 - duty) * (flop_mw + clock_mw) + logic_mw - gate_mw
            driver = design.driver.get(root)
            gated = sorted({gate[flop] for flop in members if gate.get(flop)})
            rows.append([args.level,
                         collapse(registers[flop][0] for flop in members),
                         collapse(registers[flop][1] for flop in members),
                         len(members),
                         ("!" if hold_value else "") + root,
                         "%s.%s" % driver if driver else "port",
                         sources(root),
                         "%.4f" % duty,
                         "%.4f" % flop_mw, "%.4f" % logic_mw, "%.4f" % clock_mw, "%.4f" % saving,
                         collapse(gated) if gated else "-"])
        rows.sort(key=lambda row: -float(row[11]))

        free = collections.defaultdict(list)
        for flop in flops:
            if results[flop]["class"] == "free" and not gate.get(flop):
                free[registers[flop]].append(flop)
        free_rows = []
        for (unit, register), members in free.items():
            if len(members) < MIN_BITS:
                continue
            flop_mw = 1e3 * sum(power[flop] for flop in members)
            clock_mw = 1e3 * sum(share[(flop, clock_pin[flop])] for flop in members)
            output_pin = "QN" if "QN" in design.outputs[members[0]] else "Q"
            change = sum(pin_activity(flop, output_pin)[0] / cycles(flop) for flop in members) / len(members)
            valid = valids.get((unit, register))
            duty = "-"
            saving = "-"
            if valid:
                duty_value = valid_duty(valid, unit, flops, registers, design, activity, net_probability)
                duty = "%.4f" % duty_value
                saving = "%.4f" % ((1.0 - duty_value) * (flop_mw + clock_mw) - gate_mw)
            free_rows.append([args.level, unit, register, len(members), "%.4f" % change,
                              "%.4f" % flop_mw, "%.4f" % clock_mw, valid or "-", duty, saving])
        free_rows.sort(key=lambda row: -(float(row[5]) + float(row[6])))
    except InputError as error:
        print("register_banks FAIL: %s" % error)
        return 1

    with open(args.output + ".banks.tsv", "w") as stream:
        stream.write("\t".join(["level", "unit", "bank", "bits", "enable_net", "enable_driver", "enable_sources", "enable_duty",
                                "flops_mw", "hold_logic_mw", "clock_mw", "saving_mw", "clock_gate"]) + "\n")
        for row in rows:
            stream.write("\t".join(str(word) for word in row) + "\n")
    with open(args.output + ".free.tsv", "w") as stream:
        stream.write("\t".join(["level", "unit", "register", "bits", "output_changes_per_cycle", "flops_mw",
                                "clock_mw", "valid", "valid_duty", "saving_mw"]) + "\n")
        for row in free_rows:
            stream.write("\t".join(str(word) for word in row) + "\n")
    with open(args.output + ".unclassified.tsv", "w") as stream:
        stream.write("flop\tclass\treason\n")
        for row in unclassified:
            stream.write("\t".join(row) + "\n")

    held = sum(len(members) for members in banks.values())
    print("%s: %d flops, %d in %d hold banks, %d free-running, %d with feedback and no single hold net, %d unanalyzed" % (
        args.level, len(flops), held, len(banks), counts["free"], counts["feedback"], counts["unanalyzed"]))
    print("%s: clock tree %.3f mW over %d cells, %d clock gates at %.4f mW each" % (
        args.level, tree_mw, len(tree), len(gates), gate_mw))
    gated = sum(1 for flop in flops if gate.get(flop))
    print("%s: %d flops behind clock gates; clock shares add up to %.3f mW of the tree's %.3f mW" % (
        args.level, gated, 1e3 * sum(share.values()), tree_mw))
    print("%s: %d flops unclassified, listed in %s.unclassified.tsv" % (args.level, len(unclassified), args.output))
    print("%s: %d spare flops and clock gates left out" % (args.level, len(spares)))
    return 0


def valid_duty(valid, unit, flops, registers, design, activity, net_probability):
    """Probability high of a named valid: a one-bit register of the unit, or a net."""
    for flop in flops:
        full = ".".join(part for part in registers[flop] if part != "(level)")
        if registers[flop] == (unit, valid) or full == valid or flop.split("$")[0] == valid:
            outputs = design.outputs[flop]
            if "QN" in outputs:
                return 1.0 - net_probability(outputs["QN"])
            return net_probability(outputs["Q"])
    return net_probability(valid)


ANALYZER = None

if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("register_banks FAIL: %s" % error)
        sys.exit(1)

#!/usr/bin/env python3
"""Write the edits that copy the changed registers' fan-in cones from a new netlist into a routed one."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

ESCAPED = re.compile(r"\\(\S+)\s")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*(\);)?\s*$")


def read_liberty(paths):
    """Pin directions and the sequential cells of the libraries."""
    directions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    sequential.add(cell)
    return directions, sequential


def net_names(text):
    """The nets of a connection, most significant first, as single bits."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for part in re.split(r",\s*(?=\S)", text + " "):
        part = part.strip()
        if not part:
            continue
        if part.startswith("\\"):
            part = part[1:].strip()
        names.append(part)
    return names


def read_netlist(path):
    """Ports, and each instance's cell and pin-to-net map, one bit a pin."""
    ports = {}
    instances = {}
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(4).lstrip("\\")
        if match.group(2) is None:
            ports[name] = match.group(1)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = match.group(1)
    body = text[text.index(";") + 1:]
    headers = len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M))
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        instance = {"cell": match.group(1), "pins": {}}
        connections = match.group(3)
        for pin in re.finditer(r"\.(\w+)\(\s*((?:[^()])*?)\s*\)\s*(?:,|$)", connections.strip()):
            add_pin(instance, pin.group(1), pin.group(2))
        if not instance["pins"] and connections.strip():
            raise ValueError("%s: instance %s unparsed" % (path, name))
        instances[name] = instance
    if len(instances) != headers:
        raise ValueError("%s: %d instance headers, %d instances read" % (path, headers, len(instances)))
    return ports, instances


def add_pin(instance, pin, text):
    names = net_names(text)
    if len(names) == 1 and not text.strip().startswith("{"):
        instance["pins"][pin] = names[0]
    else:
        for bit, name in enumerate(reversed(names)):
            instance["pins"]["%s[%d]" % (pin, bit)] = name


def pin_direction(directions, cell, pin):
    pins = directions.get(cell)
    if pins is None:
        raise ValueError("cell %s is in no library" % cell)
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    raise ValueError("pin %s of cell %s is in no library" % (pin, cell))


FUNCTION = re.compile(r"^([A-Z][A-Z0-9]*?)(?:x\d|xp\d)")
# Functions whose inputs may be swapped.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def function(cell):
    """A cell's logic function: its name without drive strength and Vt."""
    match = FUNCTION.match(cell)
    return match.group(1) if match else cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
    parser.add_argument("--beside", required=True,
                        help="start register whose clock and scan enable nets the new registers take")
    parser.add_argument("--clock", required=True, help="clock port of the register beside the new ones")
    parser.add_argument("--scan-enable", required=True, help="scan enable port")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True, help="text report of the cones")
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    ports, new = read_netlist(args.new)
    start_ports, start = read_netlist(args.start)
    if args.beside not in start:
        raise ValueError("register %s is not in the start netlist" % args.beside)

    def output(instances, name, pin):
        return pin_direction(directions, instances[name]["cell"], pin) == "output"

    def is_macro(cell):
        return cell.startswith("fakeram") or cell == "abe_tile"

    def combinational(instances, name):
        cell = instances[name]["cell"]
        return cell in directions and cell not in sequential and not is_macro(cell)

    def connectivity(instances, port_list):
        driver = {}
        loads = defaultdict(list)
        for name, direction in port_list.items():
            if direction == "input":
                driver[name] = ("port", name)
            else:
                loads[name].append(("port", name))
        for name, instance in instances.items():
            for pin, net in instance["pins"].items():
                if output(instances, name, pin):
                    if net in driver:
                        raise ValueError("net %s has two drivers" % net)
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return driver, loads

    driver, loads = connectivity(new, ports)
    start_driver, start_loads = connectivity(start, start_ports)

    # NEW REGISTERS
    added = sorted(name for name, instance in new.items()
                   if not combinational(new, name) and name not in start)
    for name in added:
        if new[name]["cell"] not in sequential:
            raise ValueError("new instance %s is a %s, not a register" % (name, new[name]["cell"]))
    if not added:
        raise ValueError("the new netlist adds no register")

    # CHANGED REGISTERS
    # Every register that reads a new register through logic has a new next state.
    changed = set()
    seen = set()
    front = [net for name in added for pin, net in new[name]["pins"].items() if output(new, name, pin)]
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            if name == "port":
                raise ValueError("a new register reaches output port %s, which the edits do not handle" % pin)
            if combinational(new, name):
                front.extend(out_net for out_pin, out_net in new[name]["pins"].items() if output(new, name, out_pin))
            elif name not in added:
                if is_macro(new[name]["cell"]):
                    raise ValueError("a new register reaches macro pin %s/%s" % (name, pin))
                changed.add((name, pin))

    # CONES
    # Each input of a new register and the changed pins of the others are
    # traced back to registers, macros and ports.
    targets = [(name, pin) for name in added for pin in new[name]["pins"] if not output(new, name, pin)]
    targets += sorted(changed)
    cone = set()
    visited = set()
    stack = [new[name]["pins"][pin] for name, pin in targets]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            raise ValueError("net %s has no driver" % net)
        name, pin = driver[net]
        if name != "port" and combinational(new, name):
            cone.add(name)
            stack.extend(in_net for in_pin, in_net in new[name]["pins"].items() if not output(new, name, in_pin))

    # Nets that reach a register's clock pin, through clock gates.
    clock_nets = set()
    for name, instance in new.items():
        for pin, net in instance["pins"].items():
            if pin in ("CLK", "clk") and not output(new, name, pin):
                clock_nets.add(net)

    # BOUNDARY
    # A register or macro output maps to the same pin's net in the start. A
    # clock port maps to the clock net of the register beside which the new
    # ones go, and so does the scan enable. Other input ports map to the net
    # behind their port buffer.
    mapped = {}
    for net in visited:
        name, pin = driver[net]
        if name == "port":
            if pin == args.clock:
                mapped[net] = start[args.beside]["pins"]["CLK"]
            elif net in clock_nets:
                raise ValueError("clock port %s is not the clock of %s" % (pin, args.beside))
            elif pin == args.scan_enable:
                mapped[net] = start[args.beside]["pins"]["SE"]
            else:
                mapped[net] = behind_buffer(pin, start, start_loads)
        elif name not in cone and name not in added:
            if name not in start or pin not in start[name]["pins"]:
                raise ValueError("boundary pin %s/%s is not in the start netlist" % (name, pin))
            mapped[net] = start[name]["pins"][pin]

    # REUSE
    # A gate of the cone whose inputs all map to start nets is not copied
    # where the start has a gate of the same function on the same nets, and a
    # buffer is not copied at all.
    # Nets joined by buffers in the start count as one.
    def root(net):
        while net in start_driver and start_driver[net][0] != "port":
            name = start_driver[net][0]
            if function(start[name]["cell"]) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                break
            net = start[name]["pins"]["A"]
        return net

    start_gates = defaultdict(list)
    for name, instance in start.items():
        if combinational(start, name):
            inputs = [(pin, root(net)) for pin, net in instance["pins"].items() if not output(start, name, pin)]
            start_gates[gate_key(function(instance["cell"]), inputs)].append(name)
    reused = {}
    order = []
    pending = set(cone)
    while pending:
        progress = False
        for name in sorted(pending):
            in_nets = [(pin, net) for pin, net in new[name]["pins"].items() if not output(new, name, pin)]
            if any(net not in mapped and driver[net][0] in pending for pin, net in in_nets):
                continue
            pending.discard(name)
            progress = True
            out_pins = [(pin, net) for pin, net in new[name]["pins"].items() if output(new, name, pin)]
            if all(net in mapped for pin, net in in_nets) and len(out_pins) == 1:
                kind = function(new[name]["cell"])
                if kind == "BUF" and len(in_nets) == 1:
                    mapped[out_pins[0][1]] = mapped[in_nets[0][1]]
                    reused[name] = "buffer"
                    continue
                key = gate_key(kind, [(pin, root(mapped[net])) for pin, net in in_nets])
                if start_gates.get(key):
                    twin = sorted(start_gates[key])[0]
                    mapped[out_pins[0][1]] = start[twin]["pins"][out_pins[0][0]]
                    reused[name] = twin
                    continue
            order.append(name)
        if not progress:
            raise ValueError("the cone has a loop through %s" % sorted(pending)[0])

    # NAMES
    copied = {name: "%s%d" % (args.prefix, index) for index, name in enumerate(order)}
    new_nets = {}

    def key(net):
        if net in mapped:
            return "net {%s}" % mapped[net]
        if net not in new_nets:
            new_nets[net] = "%snet%d" % (args.prefix, len(new_nets))
        return "new {%s}" % new_nets[net]

    # EDITS
    lines = []
    kept_buffers = []
    for name in added:
        lines.append("eco_register {%s} %s" % (name, new[name]["cell"]))
    for name in order:
        lines.append("eco_cell {%s} %s" % (copied[name], new[name]["cell"]))
    for name in added:
        for pin, net in sorted(new[name]["pins"].items()):
            lines.append("eco_connect {%s} %s %s" % (name, pin, key(net)))
    for name in order:
        for pin, net in sorted(new[name]["pins"].items()):
            lines.append("eco_connect {%s} %s %s" % (copied[name], pin, key(net)))
    # A changed pin that sits behind buffers in the start keeps them: where
    # every end of a buffer tree takes the same new net, the tree's input
    # moves instead of its ends.
    def buffer(name):
        return name != "port" and function(start[name]["cell"]) in ("BUF", "HB1", "HB2", "HB3", "HB4")

    def ends(net):
        found = set()
        for name, pin in start_loads.get(net, []):
            if buffer(name):
                found |= ends(start[name]["pins"]["Y"])
            else:
                found.add((name, pin))
        return found

    unchanged = []
    moved = set()
    for name, pin in sorted(changed):
        net = new[name]["pins"][pin]
        if net in mapped and mapped[net] == start[name]["pins"].get(pin):
            unchanged.append((name, pin))
            continue
        if (name, pin) in moved:
            continue
        same = {(other, other_pin) for other, other_pin in changed if new[other]["pins"][other_pin] == net}
        tree = start[name]["pins"][pin]
        while start_driver.get(tree, ("port",))[0] != "port" and buffer(start_driver[tree][0]):
            upper = start[start_driver[tree][0]]["pins"]["A"]
            if not ends(upper) <= same:
                break
            tree = upper
        if tree == start[name]["pins"][pin] and not buffer(start_driver.get(tree, ("port",))[0]):
            lines.append("eco_reconnect {%s} %s %s" % (name, pin, key(net)))
            moved.add((name, pin))
            continue
        for load, load_pin in sorted(start_loads[tree]):
            lines.append("eco_reconnect {%s} %s %s" % (load, load_pin, key(net)))
        moved |= ends(tree)
        kept_buffers.append(tree)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # REPORT
    cells = defaultdict(int)
    for name in order:
        cells[new[name]["cell"]] += 1
    with open(args.report, "w") as stream:
        stream.write("new registers: %d\n" % len(added))
        for name in added:
            stream.write("  %s %s\n" % (name, new[name]["cell"]))
        stream.write("changed register pins: %d (%d already on their net, %d behind %d start buffer trees that"
                     " move whole)\n" % (len(changed), len(unchanged), sum(len(ends(t)) for t in kept_buffers),
                                         len(kept_buffers)))
        for name, pin in sorted(changed):
            stream.write("  %s/%s\n" % (name, pin))
        stream.write("cone gates: %d, copied %d, buffers left out %d, start gates reused %d\n"
                     % (len(cone), len(order), sum(1 for v in reused.values() if v == "buffer"),
                        sum(1 for v in reused.values() if v != "buffer")))
        for cell, count in sorted(cells.items()):
            stream.write("  %s %d\n" % (cell, count))
        stream.write("reused start gates:\n")
        for name, twin in sorted(reused.items()):
            stream.write("  %s %s -> %s\n" % (name, new[name]["cell"], twin))
    print("eco cones: %d new registers, %d changed register pins, %d cone gates, %d copied, %d reused or left out"
          % (len(added), len(changed), len(cone), len(order), len(reused)))
    return 0


def gate_key(kind, inputs):
    """A gate's function and input nets, by pin unless the inputs may be swapped."""
    if SYMMETRIC.match(kind):
        return kind, tuple(sorted(net for pin, net in inputs))
    return kind, tuple(sorted(inputs))


def behind_buffer(port, start, start_loads):
    """The net behind an input port's buffer, or the port's own net."""
    loads = start_loads.get(port, [])
    if len(loads) == 1 and loads[0][0] != "port":
        name, pin = loads[0]
        if function(start[name]["cell"]) == "BUF":
            outputs = [net for out_pin, net in start[name]["pins"].items() if out_pin == "Y"]
            if outputs:
                return outputs[0]
    return port


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print("eco cones: %s" % error, file=sys.stderr)
        sys.exit(1)

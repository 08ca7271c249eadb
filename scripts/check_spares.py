#!/usr/bin/env python3
"""Spare-cell islands of one routed level against their plan, their mix and their fixed places."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, MACRO_LEFS, PHYSICAL, PLATFORM, read_config  # noqa: E402

PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(i\d\d)_([a-z0-9]+)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")

# The plan puts every standard cell within about 25 um of an island on
# release 1.3's placed databases, and its own top figure there is already
# 26.1 um. Each build places its cells anew, so the bar is 25 um plus 10%.
DISTANCE_BAR = 27.5

# The database's orientation names, as the lock step records them, in DEF's.
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEF_ORIENTATIONS = set(ORIENTATIONS.values())
ROTATED = {"W", "E", "FW", "FE"}

FAULTS_SHOWN = 20


class Unreadable(Exception):
    pass


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return sorted(pin for pin, (pin_direction, use) in self.pins.items()
                      if pin_direction == direction and use not in ("POWER", "GROUND"))

    def clock_pins(self):
        return {pin for pin, (_, use) in self.pins.items() if use == "CLOCK"}


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error.strerror))
        master = pin = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                where = "%s line %d" % (path, number)
                if words[0] == "MACRO" and len(words) >= 2:
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == master.name:
                    if master.size is None or master.kind is None:
                        raise Unreadable("%s: %s has no SIZE or CLASS" % (where, master.name))
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable("%s: unparsed SIZE" % where)
                    try:
                        master.size = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise Unreadable("%s: unparsed SIZE" % where)
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = [None, "SIGNAL"]
                elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    if master.pins[pin][0] is None:
                        raise Unreadable("%s: pin %s of %s has no DIRECTION" % (where, pin, master.name))
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                        raise Unreadable("%s: unparsed DIRECTION" % where)
                    master.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin][1] = words[1]
        if master is not None:
            raise Unreadable("LEF %s ends inside %s" % (path, master.name))
    if not masters:
        raise Unreadable("no MACRO in %s" % ", ".join(paths))
    return masters


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}


def def_connections(tokens, where):
    pairs = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unreadable("%s: unparsed connection near '%s'" % (where, " ".join(tokens[index:index + 4])))
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pairs


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable("%s: unparsed component" % where)
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in DEF_ORIENTATIONS:
                    raise ValueError
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            except (IndexError, ValueError):
                raise Unreadable("%s: unparsed placement of %s" % (where, name))
    return name, (master, place)


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error.strerror))
    declared = {}
    seen = set()
    section = None
    statement = []
    net = None
    net_tokens = []
    in_route = False
    with handle:
        for number, line in enumerate(handle, 1):
            where = "%s line %d" % (path, number)
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    try:
                        layout.units = int(words[3])
                    except (IndexError, ValueError):
                        raise Unreadable("%s: unparsed UNITS" % where)
                elif words[0] in sections and len(words) >= 2:
                    try:
                        declared[words[0]] = int(words[1])
                    except ValueError:
                        raise Unreadable("%s: unparsed %s header" % (where, words[0]))
                    section = words[0]
                    seen.add(section)
                continue

            if line.startswith("END %s" % section):
                if statement or net is not None:
                    raise Unreadable("%s: %s ends inside a statement" % (where, section))
                count = {"COMPONENTS": layout.components, "PINS": layout.pins, "NETS": layout.nets}[section]
                if len(count) != declared[section]:
                    raise Unreadable("%s: %d %s read, %d declared" % (path, len(count), section, declared[section]))
                section = None
                if seen == set(sections):
                    break
                continue

            if section in ("COMPONENTS", "PINS"):
                statement.extend(line.replace(";", " ; ").split())
                while ";" in statement:
                    end = statement.index(";")
                    words, statement = statement[:end], statement[end + 1:]
                    if section == "COMPONENTS":
                        name, entry = parse_component(words, where)
                        layout.components[name] = entry
                    else:
                        if len(words) < 2 or words[0] != "-":
                            raise Unreadable("%s: unparsed pin" % where)
                        if "NET" not in words[:-1]:
                            raise Unreadable("%s: pin %s has no NET" % (where, words[1]))
                        layout.pins[words[1]] = words[words.index("NET") + 1]
                continue

            # Nets: the connections stand before the first '+', and the
            # routing after it is skipped up to the closing ';'.
            if in_route:
                if line.rstrip().endswith(";"):
                    in_route = False
                    net = None
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable("%s: unparsed net" % where)
                net = words[1]
                net_tokens = []
                words = words[2:]
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    layout.nets[net] = def_connections(net_tokens, where)
                    if word == ";":
                        if index != len(words) - 1:
                            raise Unreadable("%s: text after the end of net %s" % (where, net))
                        net = None
                    else:
                        in_route = not line.rstrip().endswith(";")
                        if not in_route:
                            net = None
                    break
                net_tokens.append(word)
    if section is not None:
        raise Unreadable("DEF %s ends inside %s" % (path, section))
    if layout.units is None:
        raise Unreadable("DEF %s has no UNITS" % path)
    missing = [name for name in sections if name not in seen]
    if missing:
        raise Unreadable("DEF %s has no %s section" % (path, ", ".join(missing)))
    return layout


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = set()
        self.wires = set()
        self.nets = defaultdict(list)


def expression_nets(tokens):
    # Each name of a connection, with its bit select, and none for a constant.
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0].isalpha() or token[0] in "_\\":
            name = token
            if tokens[index + 1:index + 2] == ["["]:
                close = tokens.index("]", index)
                name += "".join(tokens[index + 1:close + 1])
                index = close
            nets.append(name)
        elif token not in "{},":
            if not re.match(r"\d", token):
                raise ValueError(token)
        index += 1
    return nets


def instance_connections(body):
    connections = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise ValueError(body[position])
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[body[position + 1]] = expression_nets(body[position + 3:end])
        position = end + 1
    return connections


def read_verilog(path, module):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("netlist %s: %s" % (path, error.strerror))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = None
    current = None
    start = 0
    index = 0
    while index < len(tokens):
        if tokens[index] == "endmodule" and index == start:
            current = None
            index += 1
            start = index
            continue
        if tokens[index] != ";":
            index += 1
            continue
        words = tokens[start:index]
        index += 1
        start = index
        if not words:
            continue
        head = words[0]
        if head == "module":
            current = Netlist()
            if len(words) > 1 and words[1] == module:
                netlist = current
            continue
        if current is None:
            raise Unreadable("netlist %s: statement outside a module: %s" % (path, " ".join(words[:6])))
        if head in ("input", "output", "inout", "wire"):
            body = words[1:]
            if body[:1] == ["["]:
                body = body[body.index("]") + 1:]
            names = [word for word in body if word != ","]
            if not names or any(not (name[0].isalpha() or name[0] in "_\\") for name in names):
                raise Unreadable("netlist %s: unparsed declaration: %s" % (path, " ".join(words[:8])))
            (current.wires if head == "wire" else current.ports).update(names)
            continue
        if head == "assign":
            if "=" not in words:
                raise Unreadable("netlist %s: unparsed assign: %s" % (path, " ".join(words)))
            equals = words.index("=")
            try:
                for net in expression_nets(words[1:equals]) + expression_nets(words[equals + 1:]):
                    current.nets[net].append(("assign", "-"))
            except ValueError:
                raise Unreadable("netlist %s: unparsed assign: %s" % (path, " ".join(words)))
            continue

        # An instance with its pins connected by name.
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Unreadable("netlist %s: unparsed statement: %s" % (path, " ".join(words[:8])))
        master, name = words[0], words[1]
        try:
            connections = instance_connections(words[3:-1])
        except (IndexError, ValueError):
            raise Unreadable("netlist %s: unparsed connections of %s" % (path, name))
        for pin, nets in connections.items():
            for net in nets:
                current.nets[net].append((name, pin))
        current.instances[name] = (master, connections)
    if netlist is None:
        raise Unreadable("netlist %s has no module %s" % (path, module))
    if not netlist.instances:
        raise Unreadable("netlist %s: module %s holds no instance" % (path, module))
    return netlist


# PLAN, LOCK RECORD, MIX AND CONFIGURATION
def read_table(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    rows = []
    header = False
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header:
                if fields != columns:
                    raise Unreadable("%s line %d: header is not %s" % (path, number, " ".join(columns)))
                header = True
                continue
            if len(fields) != len(columns) or any(not field for field in fields):
                raise Unreadable("%s line %d: unparsed" % (path, number))
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable("%s holds no row" % path)
    return rows


PLAN_COLUMNS = ["island", "column", "row", "field_x", "field_y", "centre_x", "centre_y", "instance", "master", "tie_net"]
PLACED_COLUMNS = ["instance", "master", "island", "x", "y", "orient"]
MIX_COLUMNS = ["role", "master", "tie"]


def read_plan(path):
    plan = {}
    for row in read_table(path, PLAN_COLUMNS):
        name = row["instance"]
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != row["island"]:
            raise Unreadable("%s: %s is not named spare_%s_ROLE" % (path, name, row["island"]))
        if name in plan:
            raise Unreadable("%s: %s listed twice" % (path, name))
        plan[name] = {"island": row["island"], "role": match.group(2), "master": row["master"],
                      "tie_net": row["tie_net"]}
    return plan


def read_placed(path, units):
    placed = {}
    for row in read_table(path, PLACED_COLUMNS):
        if row["orient"] not in ORIENTATIONS:
            raise Unreadable("%s: orientation %s of %s" % (path, row["orient"], row["instance"]))
        try:
            x, y = round(float(row["x"]) * units), round(float(row["y"]) * units)
        except ValueError:
            raise Unreadable("%s: place of %s" % (path, row["instance"]))
        if row["instance"] in placed:
            raise Unreadable("%s: %s listed twice" % (path, row["instance"]))
        placed[row["instance"]] = (row["master"], row["island"], x, y, ORIENTATIONS[row["orient"]])
    return placed


def read_mix(path):
    mix = {}
    for row in read_table(path, MIX_COLUMNS):
        if row["role"] in mix:
            raise Unreadable("%s: role %s listed twice" % (path, row["role"]))
        mix[row["role"]] = (row["master"], row["tie"])
    for role, (_, tie) in mix.items():
        if tie != "-" and mix.get(tie, (None, None))[1] != "-":
            raise Unreadable("%s: role %s ties to %s, which is no tie cell" % (path, role, tie))
    return mix


def planned_islands(config):
    try:
        return int(read_config(config)["ABE_SPARE_ISLANDS"])
    except OSError as error:
        raise Unreadable("%s: %s" % (config, error.strerror))
    except (KeyError, ValueError):
        raise Unreadable("%s: no integer ABE_SPARE_ISLANDS" % config)


# CHECKS
class Check:
    def __init__(self, plan, mix, masters):
        self.plan = plan
        self.mix = mix
        self.masters = masters
        self.faults = []
        self.spares = set(plan)
        self.tie_nets = {entry["tie_net"]: entry["island"] for entry in plan.values()}
        self.clocks_tied = {}

    def fault(self, text):
        self.faults.append(text)

    def master(self, name):
        if name not in self.masters:
            raise Unreadable("no LEF view of %s" % name)
        return self.masters[name]

    def mix_and_count(self, islands):
        by_island = defaultdict(dict)
        for name, entry in self.plan.items():
            by_island[entry["island"]][entry["role"]] = entry
        if len(by_island) != islands:
            self.fault("plan: %d islands, the configuration's ABE_SPARE_ISLANDS is %d" % (len(by_island), islands))
        for island, roles in sorted(by_island.items()):
            if set(roles) != set(self.mix):
                missing = sorted(set(self.mix) - set(roles))
                extra = sorted(set(roles) - set(self.mix))
                self.fault("plan: island %s lacks %s and adds %s to the mix" % (
                    island, ",".join(missing) or "nothing", ",".join(extra) or "nothing"))
            for role, entry in sorted(roles.items()):
                if role not in self.mix:
                    continue
                master, tie = self.mix[role]
                tie_net = "spare_%s_%s_net" % (island, role if tie == "-" else tie)
                if entry["master"] != master:
                    self.fault("plan: spare_%s_%s is %s, the mix holds %s" % (island, role, entry["master"], master))
                if entry["tie_net"] != tie_net:
                    self.fault("plan: spare_%s_%s ties to %s, the mix gives %s" % (
                        island, role, entry["tie_net"], tie_net))
        return len(by_island)

    def placed_record(self, placed):
        for name in sorted(set(self.plan) - set(placed)):
            self.fault("lock record: %s is missing" % name)
        for name in sorted(set(placed) - set(self.plan)):
            self.fault("lock record: %s is not in the plan" % name)
        for name, (master, island, *_) in sorted(placed.items()):
            entry = self.plan.get(name)
            if entry and (master != entry["master"] or island != entry["island"]):
                self.fault("lock record: %s is %s in %s, planned %s in %s" % (
                    name, master, island, entry["master"], entry["island"]))

    def placement(self, layout, placed):
        for name, entry in sorted(self.plan.items()):
            if name not in layout.components:
                self.fault("DEF: %s is missing" % name)
                continue
            master, place = layout.components[name]
            if master != entry["master"]:
                self.fault("DEF: %s is %s, planned %s" % (name, master, entry["master"]))
            if place is None or place[3] != "FIXED":
                self.fault("DEF: %s is %s, not FIXED" % (name, place[3] if place else "unplaced"))
            if name in placed and place is not None:
                _, _, x, y, orient = placed[name]
                if place[:3] != (x, y, orient):
                    self.fault("DEF: %s at (%.3f, %.3f) %s, fixed at (%.3f, %.3f) %s" % (
                        name, place[0] / layout.units, place[1] / layout.units, place[2],
                        x / layout.units, y / layout.units, orient))

    def connectivity(self, source, instances, pin_nets, nets, ports):
        # A port stands in a net's list as ("PIN", name) in the DEF, and an
        # assign of the netlist as ("assign", "-").
        for name in sorted(self.plan):
            if name not in instances:
                if source != "DEF":
                    self.fault("%s: %s is missing" % (source, name))
                continue
            entry = self.plan[name]
            if instances[name] != entry["master"]:
                if source != "DEF":
                    self.fault("%s: %s is %s, planned %s" % (source, name, instances[name], entry["master"]))
                continue
            master = self.master(entry["master"])
            clocks = master.clock_pins()
            tie = TIE_CELL.match(entry["master"])
            for pin in master.signal_pins("INPUT"):
                on = pin_nets.get((name, pin), [])
                label = "clock pin" if pin in clocks else "input"
                if pin in clocks and on == [entry["tie_net"]]:
                    self.clocks_tied[source] = self.clocks_tied.get(source, 0) + 1
                if not on:
                    self.fault("%s: %s %s %s is floating" % (source, name, label, pin))
                elif on != [entry["tie_net"]]:
                    self.fault("%s: %s %s %s is on %s, not its tie net %s" % (
                        source, name, label, pin, " ".join(on), entry["tie_net"]))
            for pin in master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
                on = pin_nets.get((name, pin), [])
                if tie:
                    if on != [entry["tie_net"]]:
                        self.fault("%s: tie cell %s %s drives %s, not %s" % (
                            source, name, pin, " ".join(on) or "nothing", entry["tie_net"]))
                    continue
                for net in on:
                    loads = [connection for connection in nets.get(net, []) if connection != (name, pin)]
                    if loads or net in ports:
                        self.fault("%s: %s output %s drives %s (%s)" % (
                            source, name, pin, net, ", ".join(" ".join(load) for load in loads[:3]) or "a port"))

        # Tie nets: one tie cell of the island drives spares of that island alone.
        for net, island in sorted(self.tie_nets.items()):
            if net not in nets:
                self.fault("%s: tie net %s is missing" % (source, net))
                continue
            drivers = []
            for instance, pin in nets[net]:
                entry = self.plan.get(instance)
                if entry is None or entry["island"] != island:
                    self.fault("%s: tie net %s reaches %s %s, outside island %s" % (
                        source, net, instance, pin, island))
                    continue
                direction = self.master(entry["master"]).pins.get(pin, ("", ""))[0]
                if direction != "INPUT":
                    drivers.append((instance, pin))
            if net in ports:
                self.fault("%s: tie net %s is a port" % (source, net))
            if len(drivers) != 1 or not TIE_CELL.match(self.plan[drivers[0][0]]["master"]):
                self.fault("%s: tie net %s is driven by %s, not one tie cell" % (
                    source, net, ", ".join(" ".join(driver) for driver in drivers) or "nothing"))

        # No spare pin on a net of the logic or a port.
        for net, connections in nets.items():
            names = {instance for instance, _ in connections}
            spares = names & self.spares
            if not spares or net in self.tie_nets:
                continue
            others = sorted(names - self.spares - {"PIN", "assign"})[:3]
            if net in ports or "PIN" in names:
                others.append("a port")
            if "assign" in names:
                others.append("an assign")
            if others:
                self.fault("%s: net %s joins spare %s with %s" % (source, net, sorted(spares)[0], ", ".join(others)))

        for name in sorted(instances):
            if name.startswith(PREFIX) and name not in self.plan:
                self.fault("%s: instance %s (%s) is not in the plan" % (source, name, instances[name]))
        for net in sorted(nets):
            if net.startswith(PREFIX) and net not in self.tie_nets:
                self.fault("%s: net %s is not a planned tie net" % (source, net))


def def_connectivity(layout):
    instances = {name: master for name, (master, _) in layout.components.items()}
    pin_nets = defaultdict(list)
    ports = set()
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                ports.add(net)
            elif instance == "*":
                raise Unreadable("DEF: net %s joins pin %s of every cell" % (net, pin))
            else:
                pin_nets[(instance, pin)].append(net)
    return instances, pin_nets, layout.nets, ports


def netlist_connectivity(netlist):
    instances = {name: master for name, (master, _) in netlist.instances.items()}
    pin_nets = {}
    for name, (_, connections) in netlist.instances.items():
        if name.startswith(PREFIX):
            for pin, nets in connections.items():
                pin_nets[(name, pin)] = nets
    ports = {net for net in netlist.nets if re.sub(r"\[.*$", "", net) in netlist.ports}
    return instances, pin_nets, netlist.nets, ports


# FIGURES
def centre(place, size, units):
    x, y, orient, _ = place
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def figures(layout, plan, masters):
    spare_area = 0.0
    cell_area = 0.0
    cells = 0
    spares = 0
    island_points = defaultdict(list)
    logic = []
    for name, (master_name, place) in layout.components.items():
        if master_name not in masters:
            raise Unreadable("no LEF view of %s" % master_name)
        master = masters[master_name]
        if not master.kind.startswith("CORE") or PHYSICAL.match(master_name):
            continue
        if place is None:
            raise Unreadable("DEF: %s has no place" % name)
        width, height = master.size
        cells += 1
        cell_area += width * height
        point = centre(place, master.size, layout.units)
        if name in plan:
            spares += 1
            spare_area += width * height
            island_points[plan[name]["island"]].append(point)
        else:
            logic.append((name, point))
    if not cells or not logic:
        raise Unreadable("DEF: no standard cells besides the spares")
    values = {"spares": spares, "islands": len(island_points), "spare_area": spare_area, "cells": cells,
              "cell_area": cell_area, "centres": {}}
    if not island_points:
        return values

    centres = {island: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for island, points in island_points.items()}
    farthest = (-1.0, None, None)
    for name, (x, y) in logic:
        distance, island = min((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, island)
    values.update(farthest=farthest[0], farthest_cell=farthest[1], farthest_island=farthest[2], centres=centres)
    return values


def write_figures(path, level, verdict, values):
    with open(path, "w") as out:
        out.write("# Figures of the spare check of %s, written by scripts/check_spares.py.\n" % level)
        out.write("figure\tvalue\n")
        out.write("verdict\t%s\n" % verdict)
        for key in ("islands", "spares", "spare_area", "cells", "cell_area", "farthest", "farthest_cell",
                    "farthest_island", "faults"):
            if key in values:
                value = values[key]
                out.write("%s\t%s\n" % (key, "%.3f" % value if isinstance(value, float) else value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--mix", default="flow/common/spare_mix.tsv")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files besides the kit's cells and macros, such as the tile's abstract")
    parser.add_argument("--figures", help="also write the figures as a table")
    args = parser.parse_args()

    values = {}
    try:
        lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS] + args.lef
        masters = read_lef(lefs)
        mix = read_mix(args.mix)
        islands = planned_islands(args.config)
        plan = read_plan(args.plan)
        layout = read_def(args.def_file)
        placed = read_placed(args.placed, layout.units)
        netlist = read_verilog(args.netlist, args.level)

        check = Check(plan, mix, masters)
        check.mix_and_count(islands)
        check.placed_record(placed)
        check.placement(layout, placed)
        check.connectivity("DEF", *def_connectivity(layout))
        check.connectivity("netlist", *netlist_connectivity(netlist))
        values = figures(layout, plan, masters)
    except Unreadable as error:
        print("spares FAIL: %s unreadable input: %s" % (args.level, error))
        if args.figures:
            write_figures(args.figures, args.level, "FAIL", {"faults": "unreadable input"})
        return 1

    if "farthest" not in values:
        check.fault("DEF holds no planned spare, so the distance to the islands is not measured")
        far = "farthest cell not measured (bar %.1f um)" % DISTANCE_BAR
    else:
        far = "farthest cell %.1f um from island %s (%s, bar %.1f um)" % (
            values["farthest"], values["farthest_island"], values["farthest_cell"], DISTANCE_BAR)
    if values.get("farthest", 0.0) > DISTANCE_BAR:
        check.fault("%s is %.1f um from its nearest island %s, over the bar of %.1f um" % (
            values["farthest_cell"], values["farthest"], values["farthest_island"], DISTANCE_BAR))
    for island, (x, y) in sorted(values["centres"].items()):
        print("spares: island %s centre (%.2f, %.2f) um" % (island, x, y))
    for text in check.faults[:FAULTS_SHOWN]:
        print("spares: fault: %s" % text)
    if len(check.faults) > FAULTS_SHOWN:
        print("spares: %d more faults" % (len(check.faults) - FAULTS_SHOWN))

    clocks = sum(len(masters[entry["master"]].clock_pins()) for entry in plan.values())
    summary = ("%s %d spares in %d islands of %d cells (plan %d islands), %.1f um2, %.2f%% of %d standard cells "
               "and %.2f%% of their area (spares counted, fill, decap and tap cells not), clock pins tied %d and "
               "%d of %d (DEF, netlist), %s") % (
        args.level, values["spares"], values["islands"], len(mix), islands, values["spare_area"],
        100.0 * values["spares"] / values["cells"], values["cells"], 100.0 * values["spare_area"] / values["cell_area"],
        check.clocks_tied.get("DEF", 0), check.clocks_tied.get("netlist", 0), clocks, far)
    verdict = "FAIL" if check.faults else "PASS"
    values["faults"] = len(check.faults)
    if args.figures:
        write_figures(args.figures, args.level, verdict, values)
    if check.faults:
        print("spares FAIL: %d fault%s, first: %s; %s" % (
            len(check.faults), "" if len(check.faults) == 1 else "s", check.faults[0], summary))
        return 1
    print("spares PASS: %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())

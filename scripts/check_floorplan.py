#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram7_64x256.lef", "fakeram7_256x256.lef", "fakeram7_128x64.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SPARE_PREFIX = "spare_"
UNROTATED = {"N", "FN", "FS"}
MAX_TILE_CHANNEL = 10.0
TILE_ROWS = 2
TILE_COLUMNS = 4
MAX_CHAIN = 400
UTILIZATION = {"abe_tile": 0.58, "abe_top": 0.52}
UTILIZATION_TOLERANCE = 0.04
ROUTING_TOP = {"abe_tile": "M6", "abe_top": "M7"}
SUPPLY_TOP = {"abe_tile": "M6", "abe_top": "M9"}
TILE_PIN_LAYERS = {"M3", "M5"}
TOP_SIDE_LAYERS = {"W": {"M4", "M6"}, "E": {"M4", "M6"}, "S": {"M5", "M7"}, "N": {"M5", "M7"}}


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = [int(v) for v in match.groups()]
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.net_pins = defaultdict(list)
        self.blockages = []
        self.special_layers = set()
        self.wired_layers = set()
        self._sections(text)

    def _sections(self, text):
        def section(name):
            match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
            return match.group(1) if match else ""

        for words in statements(section("COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5], word)
            self.components[name] = (master, place)

        for words in statements(section("PINS")):
            if words[0] != "-":
                continue
            pin = {"net": None, "layer": None, "place": None, "direction": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "FIRM"):
                    pin["place"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
            self.pins[words[1]] = pin

        for words in statements(section("NETS")):
            if words[0] != "-":
                continue
            net = words[1]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
                instance, terminal = match.groups()
                if instance == "PIN":
                    self.net_pins[net].append(terminal)
                else:
                    self.nets[net].append((instance, terminal))
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    self.wired_layers.add(words[index + 1])

        for words in statements(section("SPECIALNETS")):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])

        for words in statements(section("BLOCKAGES")):
            if "PLACEMENT" in words and "RECT" in words:
                index = words.index("RECT")
                box = [int(words[index + k]) / self.units for k in (2, 3, 6, 7)]
                self.blockages.append(box)


def box_of(place, size):
    x, y, orient, _ = place
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


class Checker:
    def __init__(self, level, layout, sizes, settings, tile_grid=(TILE_ROWS, TILE_COLUMNS)):
        self.level = level
        self.layout = layout
        self.sizes = sizes
        self.settings = settings
        self.tile_grid = tile_grid
        self.results = []

    def record(self, name, passed, figure):
        self.results.append((name, passed, figure))

    def utilization(self):
        cells = 0.0
        macros = 0.0
        tiles = 0.0
        # Spares are placed and powered, so they count as cells. Their area
        # is shown apart, found by prefix.
        spares = 0.0
        spare_count = 0
        for name, (master, place) in self.layout.components.items():
            if master not in self.sizes:
                self.record("utilization", False, "no size for %s" % master)
                return
            width, height = self.sizes[master]
            if master == "abe_tile":
                tiles += width * height
            elif master.startswith("fakeram"):
                macros += width * height
            elif not PHYSICAL.match(master):
                cells += width * height
                if name.startswith(SPARE_PREFIX):
                    spares += width * height
                    spare_count += 1
        x0, y0, x1, y1 = self.layout.die
        if self.level == "abe_tile":
            core = sum((end - x) * 0.27 for x, _, end in self.layout.rows)
            share = cells / core
            figure = "%.1f%% (cells %.0f um2, %.1f um2 of them in %d spares, over rows %.0f um2)" % (
                100 * share, cells, spares, spare_count, core)
        else:
            free = (x1 - x0) * (y1 - y0) - tiles
            share = (cells + macros) / free
            figure = "%.1f%% (cells %.0f um2, %.1f um2 of them in %d spares, and macros %.0f um2 over %.0f um2 of die less tiles)" % (
                100 * share, cells, spares, spare_count, macros, free)
        target = UTILIZATION[self.level]
        passed = abs(share - target) <= UTILIZATION_TOLERANCE
        self.record("utilization", passed, figure + ", target %.0f%% within %.0f points" % (100 * target, 100 * UTILIZATION_TOLERANCE))

    def keepouts(self):
        blockages = self.layout.blockages
        inside = 0
        for name, (master, place) in self.layout.components.items():
            if place is None or master not in self.sizes or master == "abe_tile" or master.startswith("fakeram"):
                continue
            if PHYSICAL.match(master):
                continue
            box = box_of(place, self.sizes[master])
            if any(overlap(box, blockage) for blockage in blockages):
                inside += 1
        self.record("keepouts.cells", inside == 0, "%d cells in %d placement blockages" % (inside, len(blockages)))
        if self.level != "abe_top":
            return
        # Rows of tiles that overlap in y, each west to east
        boxes = sorted((box_of(place, self.sizes[master]), name) for name, (master, place) in self.layout.components.items()
                       if master == "abe_tile")
        rows = []
        for box, name in sorted(boxes, key=lambda item: item[0][1]):
            for row in rows:
                if box[1] < row[0][3] - 1e-3 and box[3] > row[0][1] + 1e-3:
                    row[1].append((box, name))
                    row[0] = (0, min(row[0][1], box[1]), 0, max(row[0][3], box[3]))
                    break
            else:
                rows.append([(0, box[1], 0, box[3]), [(box, name)]])
        open_channels = []
        wide_channels = []
        overlaps = []
        widths = []
        for _, members in rows:
            members.sort(key=lambda item: item[0][0])
            for (a, name_a), (b, name_b) in zip(members, members[1:]):
                if b[0] < a[2] - 1e-3:
                    overlaps.append("%s-%s" % (name_a, name_b))
                    continue
                channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                widths.append(b[0] - a[2])
                if b[0] - a[2] > MAX_TILE_CHANNEL + 1e-6:
                    wide_channels.append("%s-%s %.3f um" % (name_a, name_b, b[0] - a[2]))
                covered = any(k[0] <= channel[0] + 0.01 and k[2] >= channel[2] - 0.01 and k[1] <= channel[1] + 0.01 and k[3] >= channel[3] - 0.01
                              for k in blockages)
                if not covered:
                    open_channels.append("%s-%s" % (name_a, name_b))
        faults = []
        expected = len(boxes) - len(rows)
        counts = [len(members) for _, members in rows]
        if self.tile_grid and counts != [self.tile_grid[1]] * self.tile_grid[0]:
            faults.append("tiles by row %s, planned %d rows of %d" % (counts, self.tile_grid[0], self.tile_grid[1]))
        if not widths:
            faults.append("no channel between tiles found")
        elif len(widths) != expected:
            faults.append("%d channels between tiles where %d tiles in %d rows make %d" % (len(widths), len(boxes), len(rows), expected))
        if overlaps:
            faults.append("tiles overlap: " + ", ".join(overlaps))
        if wide_channels:
            faults.append("wider than %g um: %s" % (MAX_TILE_CHANNEL, ", ".join(wide_channels)))
        if open_channels:
            faults.append("open: " + ", ".join(open_channels))
        figure = "%d channels between tiles, %.3f to %.3f um, at most %g um, every one blocked" % (
            len(widths), min(widths, default=0), max(widths, default=0), MAX_TILE_CHANNEL)
        self.record("keepouts.channels", not faults, figure if not faults else "; ".join(faults))

    def side(self, place):
        x, y = place
        x0, y0, x1, y1 = self.layout.die
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        return min(distances, key=distances.get)

    def pins(self):
        faults = []
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                faults.append("%s unplaced" % name)
                continue
            edge = self.side(pin["place"])
            if self.level == "abe_tile":
                if edge != "S" or pin["layer"] not in TILE_PIN_LAYERS:
                    faults.append("%s on %s edge, %s" % (name, edge, pin["layer"]))
                continue
            wanted = self.top_side(name)
            if edge not in wanted:
                faults.append("%s on %s edge" % (name, edge))
            elif pin["layer"] not in TOP_SIDE_LAYERS[edge]:
                faults.append("%s on %s" % (name, pin["layer"]))
            if name == "core_clk" and pin["place"][0] - self.layout.die[0] > 10.0:
                faults.append("core_clk %.1f um from the south-west corner" % pin["place"][0])
        count = len([p for p in self.layout.pins.values() if p["use"] not in ("POWER", "GROUND")])
        self.record("pins", not faults, "%d pins as planned" % count if not faults else "; ".join(faults[:8]) + (" and %d more" % (len(faults) - 8) if len(faults) > 8 else ""))

    def top_side(self, name):
        if name.startswith("link_in_") or name in ("fab_clk", "fab_rst_n", "core_rst_n", "test_mode", "scan_en", "mbist_en", "mbist_done", "mbist_fail"):
            return {"W"}
        if name.startswith("link_out_"):
            return {"E"}
        if name == "core_clk":
            return {"S"}
        match = re.match(r"scan_(in|out)\[(\d+)\]", name)
        if match:
            bit = int(match.group(2))
            tile_chains = int(self.settings.get("ABE_TILE_CHAINS", "0"))
            if bit < 8 * tile_chains:
                return {"W"} if (bit // tile_chains) % 4 < 2 else {"E"}
            for first, count in re.findall(r"\{(\d+)\s+(\d+)\}", self.settings.get("ABE_SCAN_CHAINS", "")):
                first, count = int(first), int(count)
                if first <= bit < first + count:
                    return {"W"} if bit < first + count // 2 else {"E"}
        return {"W", "E"}

    def macros(self):
        faults = []
        count = 0
        for name, (master, place) in self.layout.components.items():
            if not (master.startswith("fakeram") or master == "abe_tile"):
                continue
            count += 1
            if place is None or place[3] not in ("FIXED", "FIRM", "COVER"):
                faults.append("%s not fixed" % name)
                continue
            orient = place[2]
            if master.startswith("fakeram") and orient not in UNROTATED:
                faults.append("%s stands %s" % (name, orient))
            if master == "abe_tile":
                north = place[1] > (self.layout.die[1] + self.layout.die[3]) / 2
                east = place[0] > (self.layout.die[0] + self.layout.die[2]) / 2
                wanted = {(True, False): "N", (True, True): "FN", (False, False): "FS", (False, True): "S"}[(north, east)]
                if orient != wanted:
                    faults.append("%s stands %s, not %s" % (name, orient, wanted))
        self.record("macros", not faults, "%d macros unrotated, tiles R0 north and MX south, mirrored in the east" % count if not faults else "; ".join(faults))

    def chains(self):
        layout = self.layout
        terminal_net = {}
        for net, terminals in layout.nets.items():
            for terminal in terminals:
                terminal_net[terminal] = net
        readers = defaultdict(list)
        for net, terminals in layout.nets.items():
            for instance, terminal in terminals:
                readers[net].append((instance, terminal))
        flops = {name for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master)}
        # Spare flops are in no chain. They are left out of the flops that
        # every chain must cover by their prefix alone, and a chain that
        # reaches one is a fault.
        spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
        if not flops - spares:
            self.record("chains", False, "no scan flops")
            return
        tiles = {name for name, (master, _) in layout.components.items() if master == "abe_tile"}
        port_net = {name: pin["net"] for name, pin in layout.pins.items()}
        seen = set()
        lengths = []
        faults = []
        bits = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", p) for p in layout.pins) if m)
        for bit in bits:
            net = port_net.get("scan_in[%d]" % bit)
            length = 0
            through_tile = False
            for _ in range(100000):
                net, kind, target = self.next_link(net, bit, flops, tiles, readers, terminal_net, seen)
                if kind == "flop":
                    seen.add(target)
                    length += 1
                    net = terminal_net.get((target, "QN"))
                elif kind == "tile":
                    instance, terminal = target
                    through_tile = True
                    net = terminal_net.get((instance, terminal.replace("scan_in", "scan_out")))
                else:
                    break
                if net is None:
                    break
            ends = net is not None and "scan_out[%d]" % bit in layout.net_pins.get(net, [])
            if not ends:
                faults.append("chain %d does not reach scan_out[%d]" % (bit, bit))
            if not through_tile:
                lengths.append(length)
                if length > MAX_CHAIN:
                    faults.append("chain %d holds %d flops" % (bit, length))
        left = len(flops - spares - seen)
        if left:
            faults.append("%d scan flops on no chain" % left)
        if seen & spares:
            faults.append("spare flops on a chain: %s" % ", ".join(sorted(seen & spares)[:6]))
        longest = max(lengths) if lengths else 0
        figure = "%d chains, %d flops, longest %d of at most %d, %d spare flops on no chain" % (
            len(bits), len(seen), longest, MAX_CHAIN, len(spares - seen))
        self.record("chains", not faults, figure if not faults else figure + "; " + "; ".join(faults[:6]))

    def next_link(self, net, bit, flops, tiles, readers, terminal_net, seen):
        """The next flop or tile on a chain, through buffers and inverters that repair put on the scan wire."""
        frontier = [net]
        for _ in range(40):
            following = []
            for current in frontier:
                for instance, terminal in readers.get(current, []):
                    if terminal == "SI" and instance in flops and instance not in seen:
                        return current, "flop", instance
                    if instance in tiles and terminal.startswith("scan_in"):
                        return current, "tile", (instance, terminal)
                if "scan_out[%d]" % bit in self.layout.net_pins.get(current, []):
                    return current, "end", None
                for instance, terminal in readers.get(current, []):
                    if terminal == "A" and REPEATER.match(self.layout.components[instance][0]):
                        output = terminal_net.get((instance, "Y"))
                        if output is not None:
                            following.append(output)
            frontier = following
        return net, "end", None

    def layers(self):
        faults = []
        wanted = ROUTING_TOP[self.level]
        if self.settings.get("MAX_ROUTING_LAYER") != wanted:
            faults.append("MAX_ROUTING_LAYER is %s" % self.settings.get("MAX_ROUTING_LAYER"))
        above = [layer for layer in self.layout.wired_layers if layer_number(layer) > layer_number(wanted)]
        if above:
            faults.append("signal wires on " + ", ".join(sorted(above)))
        supply = SUPPLY_TOP[self.level]
        highest = max((layer_number(layer) for layer in self.layout.special_layers), default=0)
        if highest != layer_number(supply):
            faults.append("supply grid tops out on M%d" % highest)
        self.record("layers", not faults, "signals up to %s, supply up to %s" % (wanted, supply) if not faults else "; ".join(faults))


def pending_rows(path, level):
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and words[0].startswith("check_floorplan.%s." % level):
                    rows[words[0].split(".", 2)[2]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tile-lef", default="build/abe_tile/abstract/abe_tile.lef")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS]
    if args.level == "abe_top":
        lefs.append(args.tile_lef)
    for path in lefs + [args.def_file, args.config]:
        if not os.path.exists(path):
            print("FAIL  missing %s" % path)
            print("floorplan_%s FAIL: missing %s" % (args.level, path))
            return 1
    checker = Checker(args.level, Def(args.def_file), read_lef_sizes(lefs), read_config(args.config))
    checker.utilization()
    checker.keepouts()
    checker.pins()
    checker.macros()
    checker.chains()
    checker.layers()

    pending = pending_rows(args.pending, args.level)
    failed = 0
    passed = 0
    for name, ok, figure in checker.results:
        if ok:
            passed += 1
            print("PASS     %-18s %s" % (name, figure))
        elif name in pending:
            print("PENDING  %-18s %s (listed: %s)" % (name, figure, pending[name]))
        else:
            failed += 1
            print("FAIL     %-18s %s" % (name, figure))
    print("%s: %d passed, %d failed" % (args.level, passed, failed))
    print("floorplan_%s %s: %d passed, %d failed" % (args.level, "FAIL" if failed else "PASS", passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

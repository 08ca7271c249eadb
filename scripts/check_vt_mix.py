#!/usr/bin/env python3
"""Share of SLVT cells in the tile, in the top's own logic and over all levels."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.28
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
# Spares are placed and powered, so they count as cells like any other. They
# are found by prefix only to print how many there are and of which flavour.
SPARE_PREFIX = "spare_"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def verilog_masters(path, module):
    """Masters of the instances in one module of a structural netlist, and those of the spares."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not body:
        raise ValueError("module %s not found in %s" % (module, path))
    masters = Counter()
    spares = Counter()
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
            if match.group(2).lstrip("\\").startswith(SPARE_PREFIX):
                spares[match.group(1)] += 1
    return masters, spares


def def_masters(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section in %s" % path)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    masters = Counter(master for _, master in components)
    spares = Counter(master for name, master in components if name.startswith(SPARE_PREFIX))
    if sum(masters.values()) != int(section.group(1)):
        raise ValueError("%s declares %s components and lists %d" % (path, section.group(1), sum(masters.values())))
    return masters, spares


def masters_of(path, module):
    if re.search(r"\.def(\.gz)?$", path):
        return def_masters(path)
    return verilog_masters(path, module)


def tally(found, tile):
    masters, spares = found
    cells = slvt = tiles = 0
    other = Counter()
    for master, count in masters.items():
        if master == tile:
            tiles += count
        elif PHYSICAL.match(master):
            continue
        elif KIT_CELL.search(master):
            cells += count
            if master.endswith("_SL"):
                slvt += count
        else:
            other[master] += count
    spare_cells = sum(count for master, count in spares.items() if KIT_CELL.search(master) and not PHYSICAL.match(master))
    spare_slvt = sum(count for master, count in spares.items() if master.endswith("_SL"))
    return cells, slvt, tiles, other, (spare_cells, spare_slvt)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's netlist or DEF")
    parser.add_argument("--top", help="the top's netlist or DEF; without it only the tile is judged")
    parser.add_argument("--tile-module", default="abe_tile")
    parser.add_argument("--top-module", default="abe_top")
    parser.add_argument("--tile-count", type=int, default=8)
    args = parser.parse_args()

    for path in [args.tile] + ([args.top] if args.top else []):
        if not os.path.exists(path):
            print("vt_mix FAIL: missing %s" % path)
            return 1
    try:
        tile_cells, tile_slvt, _, _, tile_spares = tally(masters_of(args.tile, args.tile_module), args.tile_module)
        levels = [("tile", tile_cells, tile_slvt, tile_spares)]
        if args.top:
            top_cells, top_slvt, tiles, other, top_spares = tally(masters_of(args.top, args.top_module), args.tile_module)
            if tiles != args.tile_count:
                print("vt_mix FAIL: the top holds %d tiles, not %d" % (tiles, args.tile_count))
                return 1
            levels.append(("top", top_cells, top_slvt, top_spares))
            levels.append(("all", top_cells + tiles * tile_cells, top_slvt + tiles * tile_slvt,
                           tuple(a + tiles * b for a, b in zip(top_spares, tile_spares))))
            if other:
                print("not counted at the top: " + ", ".join("%d %s" % (n, m) for m, n in sorted(other.items())))
    except (ValueError, OSError) as error:
        print("vt_mix FAIL: %s" % error)
        return 1

    failed = []
    for name, cells, slvt, spares in levels:
        if cells == 0:
            print("vt_mix FAIL: no kit cells in the %s" % name)
            return 1
        share = slvt / cells
        print("%-5s %8d cells %8d SLVT %6.2f%%, counting %d spares of which %d SLVT" % (
            name, cells, slvt, 100 * share, spares[0], spares[1]))
        if share > SLVT_LIMIT:
            failed.append(name)
    worst = max(levels, key=lambda level: level[2] / level[1])
    print("vt_mix %s: SLVT %.2f%% (%s), limit %.0f%% per level and over all levels%s" % (
        "FAIL" if failed else "PASS", 100 * worst[2] / worst[1], worst[0], 100 * SLVT_LIMIT,
        "; over in " + ", ".join(failed) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

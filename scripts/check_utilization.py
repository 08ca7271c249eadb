#!/usr/bin/env python3
"""Utilization of a placed or routed level, measured as the floorplan check measures it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, MACRO_LEFS, PHYSICAL, PLATFORM, SPARE_PREFIX, UTILIZATION, Def, read_lef_sizes  # noqa: E402

ROW_HEIGHT = 0.27

# The routed level is held to its target within one point, as the die is
# held to its outline goal within 1%. The floorplan check's wider band at
# placement leaves room for the cells that the clock tree and repair add.
TOLERANCE = 0.01


def utilization(level, layout, sizes):
    cells = macros = tiles = 0.0
    # Spares are placed and powered, so they count as cells. Their area is
    # shown apart, found by prefix.
    spares = 0.0
    spare_count = 0
    for name, (master, _) in layout.components.items():
        if master not in sizes:
            raise KeyError(master)
        width, height = sizes[master]
        if master == "abe_tile":
            tiles += width * height
        elif master.startswith("fakeram"):
            macros += width * height
        elif not PHYSICAL.match(master):
            cells += width * height
            if name.startswith(SPARE_PREFIX):
                spares += width * height
                spare_count += 1
    spare_text = "%.1f um2 of them in %d spares" % (spares, spare_count)
    if level == "abe_tile":
        core = sum((end - x) * ROW_HEIGHT for x, _, end in layout.rows)
        return cells / core, "cells %.1f um2, %s, over rows %.1f um2" % (cells, spare_text, core)
    x0, y0, x1, y1 = layout.die
    free = (x1 - x0) * (y1 - y0) - tiles
    return (cells + macros) / free, "cells %.1f um2, %s, and macros %.1f um2 over %.1f um2 of die less tiles" % (
        cells, spare_text, macros, free)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", default="build/abe_tile/abstract/abe_tile.lef")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS]
    if args.level == "abe_top":
        lefs.append(args.tile_lef)
    missing = [path for path in lefs + [args.def_file] if not os.path.exists(path)]
    if missing:
        print("utilization FAIL: missing %s" % ", ".join(missing))
        return 1
    try:
        share, figure = utilization(args.level, Def(args.def_file), read_lef_sizes(lefs))
    except KeyError as error:
        print("utilization FAIL: no LEF size for %s" % error)
        return 1
    except (AttributeError, ValueError, ZeroDivisionError) as error:
        print("utilization FAIL: %s unreadable (%s)" % (args.def_file, error))
        return 1
    target = UTILIZATION[args.level]
    verdict = "PASS" if abs(share - target) <= TOLERANCE + 1e-9 else "FAIL"
    print("utilization %s: %s %.1f%% (%s), target %.0f%% within %.0f point" % (
        verdict, args.level, 100 * share, figure, 100 * target, 100 * TOLERANCE))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

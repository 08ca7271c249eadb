#!/usr/bin/env python3
"""Static drop of the top and of the tile added at every tile placement, per rail, at 1.25 times virus power."""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = {"VDD": "power", "VSS": "ground"}
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
CURRENT_SPREAD = 0.10  # joins against the tile's own current


def read_voltages(path):
    """Terminal names, coordinates in um and voltages, from a voltage file that the sign-off command writes."""
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = [name.strip() for name in (reader.fieldnames or [])]
        if not {"Instance", "X location", "Y location", "Voltage"} <= set(fields):
            raise ValueError("%s has no Instance, X location, Y location and Voltage columns" % path)
        reader.fieldnames = fields
        for line, row in enumerate(reader, start=2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise ValueError("%s line %d unparsed" % (path, line))
            if not all(np.isfinite(value) for value in (xs[-1], ys[-1], volts[-1])):
                raise ValueError("%s line %d unparsed" % (path, line))
            names.append(row["Instance"].replace("\\", ""))
    if not volts:
        raise ValueError("%s holds no nodes" % path)
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_joins(path):
    """Position of the pin end and current of every via from the tiles' pins to the top's straps."""
    columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    joins = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != columns:
            raise ValueError("%s does not have the columns %s" % (path, ", ".join(columns)))
        for line, row in enumerate(reader, start=2):
            try:
                layers = (row[0].strip(), row[3].strip())
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except (IndexError, ValueError):
                raise ValueError("%s line %d unparsed" % (path, line))
            if len(row) != 7 or not all(np.isfinite(values)):
                raise ValueError("%s line %d unparsed" % (path, line))
            if layers == (PIN_LAYER, STRAP_LAYER):
                joins.append((values[0], values[1], abs(values[4])))
            elif layers == (STRAP_LAYER, PIN_LAYER):
                joins.append((values[2], values[3], abs(values[4])))
    return np.array(joins).reshape(-1, 3)


def drops(volts, rail, supply):
    return supply - volts if RAILS[rail] == "power" else volts


def read_tile_size(path, name):
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        raise ValueError("no size for %s in %s" % (name, path))
    return float(match.group(1)), float(match.group(2))


def read_tile_power(path):
    with open(path) as stream:
        report = json.load(stream)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise ValueError("%s gives no power_mw" % path)
    return power


def read_placements(path, master):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    placements = []
    pattern = r"^\s*-\s+(\S+)\s+%s\b[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(master)
    for match in re.finditer(pattern, text, re.M):
        name, x, y, orient = match.groups()
        placements.append((name.replace("\\", ""), int(x) / units, int(y) / units, orient))
    return die, placements


def to_top(u, v, place, size):
    """Tile coordinates to top coordinates for the unrotated orientations."""
    _, x, y, orient = place
    width, height = size
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError("tile %s stands %s, which this check does not map" % (place[0], orient))
    mirror_x = orient in ("S", "FN")
    mirror_y = orient in ("S", "FS")
    return (x + (width - u if mirror_x else u), y + (height - v if mirror_y else v))


def bin_max(xs, ys, values, origin, pitch, shape):
    grid = np.full(shape, np.nan)
    i = np.clip(((xs - origin[0]) / pitch).astype(int), 0, shape[0] - 1)
    j = np.clip(((ys - origin[1]) / pitch).astype(int), 0, shape[1] - 1)
    order = np.argsort(values)
    grid[i[order], j[order]] = values[order]
    return grid


def fill_nearest(grid):
    """Empty bins take the value of the nearest bin that holds a node."""
    filled = np.argwhere(~np.isnan(grid))
    if len(filled) == 0:
        return None
    result = grid.copy()
    for i, j in np.argwhere(np.isnan(grid)):
        nearest = filled[np.argmin((filled[:, 0] - i) ** 2 + (filled[:, 1] - j) ** 2)]
        result[i, j] = grid[nearest[0], nearest[1]]
    return result


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    return (int(255 * min(1.0, 2 * fraction)), int(255 * min(1.0, 2 - 2 * fraction)), 0)


# Each map pixel becomes a square of ZOOM pixels. A bar on the right runs
# from no drop (green, bottom) to the limit (red, top), with a black tick at
# every whole percent.
ZOOM = 3
BAR_GAP = 8
BAR_WIDTH = 14


def with_scale(image):
    white = (255, 255, 255)
    height = len(image) * ZOOM
    ticks = {int(round(height - 1 - (height - 1) * pct / LIMIT_PCT)) for pct in range(0, int(LIMIT_PCT) + 1)}
    result = []
    for y in range(height):
        row = [pixel for pixel in image[y // ZOOM] for _ in range(ZOOM)]
        row += [white] * BAR_GAP
        level = colour((height - 1 - y) / (height - 1))
        row += [(0, 0, 0) if y in ticks else level] * BAR_WIDTH
        result.append(row)
    return result


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", default="build/signoff/abe_top/ir")
    parser.add_argument("--tile-ir", default="build/signoff/abe_tile/ir")
    parser.add_argument("--tile-report", default="build/signoff/abe_tile/report.json",
                        help="report of the tile's run, whose power each tile copy must draw at its joins")
    parser.add_argument("--top-def", default="build/signoff/abe_top/layout/final.def")
    parser.add_argument("--tile-lef", default="build/abe_tile/abstract/abe_tile.lef")
    parser.add_argument("--tile", default="abe_tile")
    parser.add_argument("--tile-count", type=int, default=8)
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the corner that the drop runs used, in V")
    parser.add_argument("--pitch", type=float, default=2.0, help="map bin in um")
    parser.add_argument("--out", default="build/checks/ir")
    args = parser.parse_args()

    files = {(level, rail, kind): os.path.join(folder, "%s.%s.csv" % (rail, kind))
             for level, folder, kinds in (("top", args.top_ir, ("voltage", "current")), ("tile", args.tile_ir, ("voltage",)))
             for rail in RAILS for kind in kinds}
    inputs = list(files.values()) + [args.top_def, args.tile_lef, args.tile_report]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("ir_levels FAIL: missing %s" % ", ".join(missing))
        return 1
    try:
        size = read_tile_size(args.tile_lef, args.tile)
        die, placements = read_placements(args.top_def, args.tile)
        tile_amps = read_tile_power(args.tile_report) / 1e3 / args.supply
        nodes = {(level, rail): read_voltages(files[(level, rail, "voltage")]) for level in ("top", "tile") for rail in RAILS}
        joins = {rail: read_joins(files[("top", rail, "current")]) for rail in RAILS}
    except (ValueError, AttributeError, OSError) as error:
        print("ir_levels FAIL: %s" % error)
        return 1
    if len(placements) != args.tile_count:
        print("ir_levels FAIL: %d tile placements in %s, not %d" % (len(placements), args.top_def, args.tile_count))
        return 1

    problems = []
    for (level, rail), (_, xs, ys, volts) in nodes.items():
        if RAILS[rail] == "power" and volts.max() > args.supply * 1.001:
            problems.append("%s %s reaches %.4f V above the %.3f V supply" % (level, rail, volts.max(), args.supply))
        if level == "tile" and (xs.min() < -0.01 or ys.min() < -0.01 or xs.max() > size[0] + 0.01 or ys.max() > size[1] + 0.01):
            problems.append("tile %s nodes lie outside the %.2f x %.2f um tile" % (rail, size[0], size[1]))

    # TILE CURRENT AT THE JOINS
    # Each copy must draw the current of the tile's own run through the vias
    # from its M6 pins to the top's M7 straps. A top run that left the tiles
    # without power has next to no current there, and its drop over the tiles
    # means nothing.
    crossings = {}
    for rail in RAILS:
        for place in placements:
            x0, y0 = place[1], place[2]
            pin_x, pin_y, amps = joins[rail][:, 0], joins[rail][:, 1], joins[rail][:, 2]
            inside = (pin_x >= x0) & (pin_x <= x0 + size[0]) & (pin_y >= y0) & (pin_y <= y0 + size[1])
            crossings[(place[0], rail)] = (int(inside.sum()), amps[inside].sum())
            if not inside.any():
                problems.append("no %s join over %s" % (rail, place[0]))
            elif abs(amps[inside].sum() / tile_amps - 1) > CURRENT_SPREAD:
                problems.append("%s draws %.3f mA of %s at its %d joins, against %.3f mA of the tile's run" % (
                    place[0], 1e3 * amps[inside].sum(), rail, inside.sum(), 1e3 * tile_amps))
    if problems:
        print("ir_levels FAIL: " + "; ".join(problems))
        return 1

    os.makedirs(args.out, exist_ok=True)
    shape = (int(np.ceil((die[2] - die[0]) / args.pitch)), int(np.ceil((die[3] - die[1]) / args.pitch)))
    tile_shape = (int(np.ceil(size[0] / args.pitch)), int(np.ceil(size[1] / args.pitch)))
    rows = []
    worst = (-1.0, "", "")
    for rail in RAILS:
        top_names, top_x, top_y, top_v = nodes[("top", rail)]
        top_drop = drops(top_v, rail, args.supply)
        die_map = fill_nearest(bin_max(top_x, top_y, top_drop, die[:2], args.pitch, shape))
        _, tile_x, tile_y, tile_v = nodes[("tile", rail)]
        tile_drop = drops(tile_v, rail, args.supply)
        for place in placements:
            # The solver writes voltages at terminals, not at the joins. In the
            # top's run the tile's current leaves at its terminal, behind every
            # join of that copy, so the terminal's drop bounds the top's share
            # at each join.
            terminal = [index for index, name in enumerate(top_names) if name == place[0]]
            if len(terminal) != 1:
                print("ir_levels FAIL: %d %s terminals of %s in the top's voltage file" % (len(terminal), rail, place[0]))
                return 1
            top_share = top_drop[terminal[0]]
            mapped_x, mapped_y = to_top(tile_x, tile_y, place, size)
            own_map = bin_max(mapped_x, mapped_y, tile_drop, place[1:3], args.pitch, tile_shape)
            total = top_share + own_map
            i, j = np.unravel_index(np.nanargmax(total), total.shape)
            pct = 100 * SCALE * total[i, j] / args.supply
            location = (place[1] + (i + 0.5) * args.pitch, place[2] + (j + 0.5) * args.pitch)
            count, amps = crossings[(place[0], rail)]
            rows.append((place[0], rail, pct, 1e3 * top_share, 1e3 * own_map[i, j], location, count, 1e3 * amps))
            if pct > worst[0]:
                worst = (pct, place[0], rail)
            ci = ((np.arange(tile_shape[0]) + 0.5) * args.pitch + place[1] - die[0]) / args.pitch
            cj = ((np.arange(tile_shape[1]) + 0.5) * args.pitch + place[2] - die[1]) / args.pitch
            for a in range(tile_shape[0]):
                for b in range(tile_shape[1]):
                    if not np.isnan(total[a, b]) and int(ci[a]) < shape[0] and int(cj[b]) < shape[1]:
                        die_map[int(ci[a]), int(cj[b])] = total[a, b]

        with open(os.path.join(args.out, rail + ".map.csv"), "w") as stream:
            stream.write("x_um,y_um,drop_mv,drop_pct_at_1.25\n")
            for a in range(shape[0]):
                for b in range(shape[1]):
                    stream.write("%.2f,%.2f,%.3f,%.4f\n" % (die[0] + (a + 0.5) * args.pitch, die[1] + (b + 0.5) * args.pitch,
                                                           1e3 * die_map[a, b], 100 * SCALE * die_map[a, b] / args.supply))
        image = [[colour(100 * SCALE * die_map[a, b] / args.supply / LIMIT_PCT) for a in range(shape[0])]
                 for b in reversed(range(shape[1]))]
        write_png(os.path.join(args.out, rail + ".map.png"), with_scale(image))

    with open(os.path.join(args.out, "tiles.csv"), "w") as stream:
        stream.write("tile,rail,worst_pct_at_1.25,top_mv,tile_mv,x_um,y_um,joins,join_ma\n")
        for name, rail, pct, top_mv, own_mv, (x, y), count, amps in rows:
            stream.write("%s,%s,%.4f,%.3f,%.3f,%.2f,%.2f,%d,%.4f\n" % (name, rail, pct, top_mv, own_mv, x, y, count, amps))
    print("%-18s %-4s %8s %8s %8s %16s %6s %8s" % ("tile", "rail", "pct", "top mV", "tile mV", "at (um)", "joins", "mA"))
    for name, rail, pct, top_mv, own_mv, (x, y), count, amps in rows:
        print("%-18s %-4s %7.3f%% %8.2f %8.2f %7.1f,%7.1f %6d %8.3f" % (name, rail, pct, top_mv, own_mv, x, y, count, amps))
    verdict = "PASS" if worst[0] <= LIMIT_PCT else "FAIL"
    print("ir_levels %s: %.3f%% (%s %s, top and tile drop added, times %.2f), limit %.1f%% per rail at every tile placement" % (
        verdict, worst[0], worst[1], worst[2], SCALE, LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

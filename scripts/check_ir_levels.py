#!/usr/bin/env python3
"""Static drop of the top and of the tile added at every tile placement, per rail, at 1.25 times virus power."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = {"VDD": "power", "VSS": "ground"}


def read_voltages(path):
    """Node coordinates in um and voltages, from a voltage file that the sign-off command writes."""
    xs, ys, volts = [], [], []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = [name.strip() for name in (reader.fieldnames or [])]
        if not {"X location", "Y location", "Voltage"} <= set(fields):
            raise ValueError("%s has no X location, Y location and Voltage columns" % path)
        reader.fieldnames = fields
        for line, row in enumerate(reader, start=2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise ValueError("%s line %d unparsed" % (path, line))
    if not volts:
        raise ValueError("%s holds no nodes" % path)
    return np.array(xs), np.array(ys), np.array(volts)


def drops(volts, rail, supply):
    return supply - volts if RAILS[rail] == "power" else volts


def read_tile_size(path, name):
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        raise ValueError("no size for %s in %s" % (name, path))
    return float(match.group(1)), float(match.group(2))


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
    parser.add_argument("--top-def", default="build/signoff/abe_top/layout/final.def")
    parser.add_argument("--tile-lef", default="build/abe_tile/abstract/abe_tile.lef")
    parser.add_argument("--tile", default="abe_tile")
    parser.add_argument("--tile-count", type=int, default=8)
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the corner that the drop runs used, in V")
    parser.add_argument("--pitch", type=float, default=2.0, help="map bin in um")
    parser.add_argument("--out", default="build/checks/ir")
    args = parser.parse_args()

    files = {(level, rail): os.path.join(folder, rail + ".voltage.csv")
             for level, folder in (("top", args.top_ir), ("tile", args.tile_ir)) for rail in RAILS}
    missing = [path for path in list(files.values()) + [args.top_def, args.tile_lef] if not os.path.exists(path)]
    if missing:
        print("ir_levels FAIL: missing %s" % ", ".join(missing))
        return 1
    try:
        size = read_tile_size(args.tile_lef, args.tile)
        die, placements = read_placements(args.top_def, args.tile)
        nodes = {key: read_voltages(path) for key, path in files.items()}
    except (ValueError, AttributeError) as error:
        print("ir_levels FAIL: %s" % error)
        return 1
    if len(placements) != args.tile_count:
        print("ir_levels FAIL: %d tile placements in %s, not %d" % (len(placements), args.top_def, args.tile_count))
        return 1

    problems = []
    for (level, rail), (xs, ys, volts) in nodes.items():
        if RAILS[rail] == "power" and volts.max() > args.supply * 1.001:
            problems.append("%s %s reaches %.4f V above the %.3f V supply" % (level, rail, volts.max(), args.supply))
        if level == "tile" and (xs.min() < -0.01 or ys.min() < -0.01 or xs.max() > size[0] + 0.01 or ys.max() > size[1] + 0.01):
            problems.append("tile %s nodes lie outside the %.2f x %.2f um tile" % (rail, size[0], size[1]))
    if problems:
        print("ir_levels FAIL: " + "; ".join(problems))
        return 1

    os.makedirs(args.out, exist_ok=True)
    shape = (int(np.ceil((die[2] - die[0]) / args.pitch)), int(np.ceil((die[3] - die[1]) / args.pitch)))
    rows = []
    worst = (-1.0, "", "")
    for rail in RAILS:
        top_x, top_y, top_v = nodes[("top", rail)]
        top_drop = drops(top_v, rail, args.supply)
        die_map = fill_nearest(bin_max(top_x, top_y, top_drop, die[:2], args.pitch, shape))
        tile_x, tile_y, tile_v = nodes[("tile", rail)]
        tile_drop = drops(tile_v, rail, args.supply)
        for place in placements:
            x0, y0 = place[1], place[2]
            inside = (top_x >= x0) & (top_x <= x0 + size[0]) & (top_y >= y0) & (top_y <= y0 + size[1])
            if not inside.any():
                print("ir_levels FAIL: the top's %s has no node over %s" % (rail, place[0]))
                return 1
            origin = (x0, y0)
            tile_shape = (int(np.ceil(size[0] / args.pitch)), int(np.ceil(size[1] / args.pitch)))
            top_map = fill_nearest(bin_max(top_x[inside], top_y[inside], top_drop[inside], origin, args.pitch, tile_shape))
            mapped_x, mapped_y = to_top(tile_x, tile_y, place, size)
            own_map = bin_max(mapped_x, mapped_y, tile_drop, origin, args.pitch, tile_shape)
            total = np.where(np.isnan(own_map), np.nan, top_map + np.nan_to_num(own_map))
            i, j = np.unravel_index(np.nanargmax(total), total.shape)
            pct = 100 * SCALE * total[i, j] / args.supply
            bound = 100 * SCALE * (top_drop[inside].max() + tile_drop.max()) / args.supply
            location = (x0 + (i + 0.5) * args.pitch, y0 + (j + 0.5) * args.pitch)
            rows.append((place[0], rail, pct, 1e3 * top_map[i, j], 1e3 * own_map[i, j], location, bound))
            if pct > worst[0]:
                worst = (pct, place[0], rail)
            ci = ((np.arange(tile_shape[0]) + 0.5) * args.pitch + x0 - die[0]) / args.pitch
            cj = ((np.arange(tile_shape[1]) + 0.5) * args.pitch + y0 - die[1]) / args.pitch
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
        write_png(os.path.join(args.out, rail + ".map.png"), image)

    with open(os.path.join(args.out, "tiles.csv"), "w") as stream:
        stream.write("tile,rail,worst_pct_at_1.25,top_mv,tile_mv,x_um,y_um,bound_pct\n")
        for name, rail, pct, top_mv, own_mv, (x, y), bound in rows:
            stream.write("%s,%s,%.4f,%.3f,%.3f,%.2f,%.2f,%.4f\n" % (name, rail, pct, top_mv, own_mv, x, y, bound))
    print("%-22s %-4s %8s %8s %8s %16s %8s" % ("tile", "rail", "pct", "top mV", "tile mV", "at (um)", "bound"))
    for name, rail, pct, top_mv, own_mv, (x, y), bound in rows:
        print("%-22s %-4s %7.3f%% %8.2f %8.2f %7.1f,%7.1f %7.3f%%" % (name, rail, pct, top_mv, own_mv, x, y, bound))
    verdict = "PASS" if worst[0] <= LIMIT_PCT else "FAIL"
    print("ir_levels %s: %.3f%% (%s %s, top and tile drop added, times %.2f), limit %.1f%% per rail at every tile placement" % (
        verdict, worst[0], worst[1], worst[2], SCALE, LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

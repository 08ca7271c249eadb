#!/usr/bin/env python3
"""Lists of the spare cells of a routed level, and their summary for the run records."""

import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, PLATFORM  # noqa: E402
from check_spares import PREFIX, ROTATED, SPARE_NAME, Unreadable, read_def, read_lef, read_table  # noqa: E402

LIST_COLUMNS = ["instance", "cell", "x", "y", "orient", "island"]


def write_list(args):
    layout = read_def(args.def_file, sections=("COMPONENTS",))
    rows = []
    for name, (master, place) in layout.components.items():
        if not name.startswith(PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise Unreadable("%s: spare %s is not named spare_iNN_ROLE" % (args.def_file, name))
        if place is None:
            raise Unreadable("%s: spare %s has no place" % (args.def_file, name))
        x, y, orient, _ = place
        rows.append((match.group(1), name, master, x / layout.units, y / layout.units, orient))
    if not rows:
        raise Unreadable("%s holds no spare" % args.def_file)
    with open(args.out, "w") as out:
        out.write("# Spare cells of %s from %s, written by scripts/spare_report.py: instance, cell, lower-left "
                  "x and y in um, orientation (DEF), island.\n" % (args.level, args.def_file))
        out.write("\t".join(LIST_COLUMNS) + "\n")
        for island, name, master, x, y, orient in sorted(rows):
            out.write("%s\t%s\t%.3f\t%.3f\t%s\t%s\n" % (name, master, x, y, orient, island))
    print("%s: %d spares in %d islands" % (args.out, len(rows), len({row[0] for row in rows})))


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def read_figures(path):
    return {row["figure"]: row["value"] for row in read_table(path, ["figure", "value"])}


def summary(args):
    masters = read_lef([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS])
    levels = [("Tile", "abe_tile", args.tile_list, args.tile_figures), ("Top", "abe_top", args.top_list, args.top_figures)]
    lists = {}
    figures = {}
    for title, level, list_path, figures_path in levels:
        lists[title] = read_table(list_path, LIST_COLUMNS)
        figures[title] = read_figures(figures_path)
        for row in lists[title]:
            if row["cell"] not in masters:
                raise Unreadable("no LEF view of %s" % row["cell"])

    text = ["Spare cells by level", "", "From the routed levels' DEF and the spare check.", ""]

    def figure(title, key, form="%s"):
        value = figures[title].get(key)
        return form % (float(value) if form != "%s" else value) if value is not None else "not measured"

    def share(title, part, whole):
        values = figures[title]
        if part not in values or whole not in values:
            return "not measured"
        return "%.2f%%" % (100.0 * float(values[part]) / float(values[whole]))

    rows = [
        ["Check", figure("Tile", "verdict"), figure("Top", "verdict")],
        ["Islands", figure("Tile", "islands"), figure("Top", "islands")],
        ["Spares", figure("Tile", "spares"), figure("Top", "spares")],
        ["Spare area (um2)", figure("Tile", "spare_area", "%.1f"), figure("Top", "spare_area", "%.1f")],
        ["Share of standard cells", share("Tile", "spares", "cells"), share("Top", "spares", "cells")],
        ["Share of their area", share("Tile", "spare_area", "cell_area"), share("Top", "spare_area", "cell_area")],
        ["Farthest cell from island (um)", figure("Tile", "farthest", "%.1f"), figure("Top", "farthest", "%.1f")],
    ]
    text.append(table(["Figure", "Tile", "Top"], rows))

    counts = {title: Counter(row["cell"] for row in rows_of) for title, rows_of in lists.items()}
    islands = {title: len({row["island"] for row in rows_of}) for title, rows_of in lists.items()}
    cell_rows = []
    for cell in sorted(set(counts["Tile"]) | set(counts["Top"])):
        width, height = masters[cell].size
        per_island = {title: counts[title][cell] / islands[title] for title in counts}
        each = "%g" % per_island["Tile"] if per_island["Tile"] == per_island["Top"] else "%g, %g" % (
            per_island["Tile"], per_island["Top"])
        cell_rows.append([cell, each, counts["Tile"][cell], counts["Top"][cell], "%.4f" % (width * height)])
    cell_rows.append(["All", "", sum(counts["Tile"].values()), sum(counts["Top"].values()), ""])
    text += ["", "By cell type", "", table(["Cell", "Per island", "Tile", "Top", "Area each (um2)"], cell_rows)]

    for title, _, _, _ in levels:
        groups = defaultdict(list)
        for row in lists[title]:
            master = masters[row["cell"]]
            width, height = master.size
            if row["orient"] in ROTATED:
                width, height = height, width
            x, y = float(row["x"]), float(row["y"])
            groups[row["island"]].append((x, y, x + width, y + height, width * height))
        island_rows = []
        for island, boxes in sorted(groups.items()):
            x0 = min(box[0] for box in boxes)
            y0 = min(box[1] for box in boxes)
            x1 = max(box[2] for box in boxes)
            y1 = max(box[3] for box in boxes)
            cx = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
            cy = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
            island_rows.append([island, len(boxes), "%.1f" % sum(box[4] for box in boxes), "%.2f" % cx, "%.2f" % cy,
                                "%.2f x %.2f" % (x1 - x0, y1 - y0)])
        text += ["", "%s by island" % title, "",
                 table(["Island", "Spares", "Area (um2)", "Centre x (um)", "Centre y (um)", "Extent (um)"], island_rows)]

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print("%s: summary of %d tile and %d top spares" % (args.out, len(lists["Tile"]), len(lists["Top"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="the spares of one routed DEF as a table")
    listing.add_argument("--level", required=True)
    listing.add_argument("--def", dest="def_file", required=True)
    listing.add_argument("--out", required=True)
    totals = commands.add_parser("summary", help="tables by cell type and by island, in reStructuredText")
    totals.add_argument("--tile-list", required=True)
    totals.add_argument("--top-list", required=True)
    totals.add_argument("--tile-figures", required=True)
    totals.add_argument("--top-figures", required=True)
    totals.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_list(args) if args.command == "list" else summary(args)
    except Unreadable as error:
        print("spare_report: unreadable input: %s" % error)
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

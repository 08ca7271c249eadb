#!/usr/bin/env python3
"""List the nets whose routing differs between two DEFs, split by whether the edit touched them."""

import argparse
import re
import sys


def net_routes(path):
    """Each net's wiring text, without its connection list."""
    routes = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1)
                lines = []
            elif name is not None:
                lines.append(line.strip())
            if name is not None and line.rstrip().endswith(";"):
                wiring = " ".join(lines)
                routes[name] = wiring[wiring.find("+"):] if "+" in wiring else ""
                name = None
    if not inside:
        raise ValueError("%s has no NETS section" % path)
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the edit")
    parser.add_argument("--changes", required=True, help="the layout script's eco_changes.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = set()
    section = None
    with open(args.changes) as stream:
        for line in stream:
            if line.startswith("nets routed"):
                section = "nets"
            elif not line.startswith("  "):
                section = None
            elif section == "nets":
                touched.add(line.split()[0])
    if not touched:
        raise ValueError("%s lists no routed nets" % args.changes)

    start = net_routes(args.start)
    final = net_routes(args.final)
    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    detoured = [name for name in changed if name not in touched]
    with open(args.out, "w") as stream:
        stream.write("new nets %d\n" % len(new))
        stream.write("removed nets %d\n" % len(gone))
        stream.write("start nets rerouted %d, of them touched by the edit %d, detoured %d\n"
                     % (len(changed), len(changed) - len(detoured), len(detoured)))
        for name in detoured:
            stream.write("  detoured %s\n" % name)
    print("eco nets: %d new, %d removed, %d start nets rerouted, %d of them detoured without an edit"
          % (len(new), len(gone), len(changed), len(detoured)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("eco nets: %s" % error, file=sys.stderr)
        sys.exit(1)

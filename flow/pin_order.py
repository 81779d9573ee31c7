#!/usr/bin/env python3
"""Compares the signal pins of two layouts of a level by die edge and by order along each edge.

Coordinates are not compared, so a larger outline with the same pins on the
same edges in the same order passes.
"""

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(path):
    """Die box and signal pins of a DEF: name to (direction, x, y)."""
    units = 1000.0
    die = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(float(value) / units for value in match.groups())
                if re.match(r"PINS \d+ ;", line):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-" or "SPECIAL" in words:
                continue
            text = " ".join(words)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if not place:
                raise ValueError("%s: pin %s is not placed" % (path, words[1]))
            pins[words[1]] = (direction.group(1) if direction else None,
                              float(place.group(1)) / units, float(place.group(2)) / units)
    if die is None or not in_pins:
        raise ValueError("%s: no DIEAREA or no PINS section" % path)
    return die, pins


def by_edge(die, pins):
    """Pin names on each edge, west and east from south to north, north and south from west to east."""
    edges = {edge: [] for edge in EDGES}
    edge_of = {}
    for name, (_, x, y) in pins.items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        edge_of[name] = edge
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}, edge_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="DEF of the older layout")
    parser.add_argument("--new", required=True, help="DEF of the newer layout")
    parser.add_argument("--names", nargs=2, default=("old", "new"), metavar="NAME")
    args = parser.parse_args()

    try:
        old_die, old_pins = read_pins(args.old)
        new_die, new_pins = read_pins(args.new)
    except (OSError, ValueError) as error:
        sys.exit("PIN ORDER FAIL: %s" % error)
    old_edges, old_edge_of = by_edge(old_die, old_pins)
    new_edges, new_edge_of = by_edge(new_die, new_pins)
    faults = 0

    old_name, new_name = args.names
    for name, die in ((old_name, old_die), (new_name, new_die)):
        print("%-8s die %.2f x %.2f um" % (name, die[2] - die[0], die[3] - die[1]))

    missing = sorted(set(old_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(old_pins))
    turned = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name][0] != new_pins[name][0])
    moved = sorted(name for name in set(old_pins) & set(new_pins) if old_edge_of[name] != new_edge_of[name])
    for label, names in (("missing in " + new_name, missing), ("new in " + new_name, extra),
                         ("of another direction", turned), ("on another edge", moved)):
        if names:
            faults += len(names)
            print("FAIL %d pins %s: %s" % (len(names), label, " ".join(
                "%s (%s to %s)" % (name, old_edge_of[name], new_edge_of[name]) if label == "on another edge"
                else name for name in names[:8])))

    print("%-6s %8s %8s  %s" % ("edge", old_name, new_name, "order"))
    for edge in EDGES:
        old_order = old_edges[edge]
        new_order = new_edges[edge]
        if old_order == new_order:
            result = "same"
        else:
            faults += 1
            common_old = [name for name in old_order if name in new_order]
            common_new = [name for name in new_order if name in old_order]
            first = next((index for index, (a, b) in enumerate(zip(common_old, common_new)) if a != b), None)
            if first is None:
                result = "FAIL, the same order of the pins that both have on it"
            else:
                result = "FAIL, position %d holds %s in %s and %s in %s" % (
                    first + 1, common_old[first], old_name, common_new[first], new_name)
        print("%-6s %8d %8d  %s" % (edge, len(old_order), len(new_order), result))

    if faults:
        print("PIN ORDER FAIL: %d differences" % faults)
        return 1
    print("PIN ORDER PASS: %d signal pins on the same edges in the same order" % len(new_pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())

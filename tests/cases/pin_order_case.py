#!/usr/bin/env python3
"""Copies a DEF with two pins' places exchanged, or one pin moved to the middle of another edge."""

import argparse
import re
import sys

PLACE = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--exchange", nargs=2, metavar="PIN")
    group.add_argument("--to-edge", nargs=2, metavar=("PIN", "EDGE"))
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)

    def place_of(pin):
        match = re.search(r"\n\s*- %s \+.*?;" % re.escape(pin), text[start:end], re.S)
        if not match:
            sys.exit("CASE FAIL: no pin %s" % pin)
        place = PLACE.search(match.group(0))
        if not place:
            sys.exit("CASE FAIL: pin %s is not placed" % pin)
        return start + match.start() + place.start(2), start + match.start() + place.end(3), place

    if args.exchange:
        first, second = (place_of(pin) for pin in args.exchange)
        edits = [(first[0], first[1], "%s %s" % (second[2].group(2), second[2].group(3))),
                 (second[0], second[1], "%s %s" % (first[2].group(2), first[2].group(3)))]
        what = "%s and %s exchanged" % tuple(args.exchange)
    else:
        pin, edge = args.to_edge
        middle_x, middle_y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2
        target = {"west": (die[0], middle_y), "east": (die[2], middle_y),
                  "south": (middle_x, die[1]), "north": (middle_x, die[3])}[edge]
        where = place_of(pin)
        edits = [(where[0], where[1], "%d %d" % target)]
        what = "%s moved to the middle of the %s edge" % (pin, edge)

    for begin, finish, value in sorted(edits, reverse=True):
        text = text[:begin] + value + text[finish:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("case: %s" % what)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Checks that a testbench run held every output beat to the bench's model, in whole drains, and that it
matches a second run of the same test beat for beat and ring byte for ring byte."""

import argparse
import re
import sys

from compare_derivative import read_summary, split_tiles
from compare_release import compare_ring, read_ring
from compare_traces import TraceError, compare, read_run

FIGURE_LINE = re.compile(r"^FIGURE tile_cycles (\d+)$")


def read_tile_cycles(path):
    with open(path, errors="replace") as log:
        figures = [int(match.group(1)) for match in map(FIGURE_LINE.match, log) if match]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the run under test")
    parser.add_argument("--name", default="netlist")
    parser.add_argument("--quads", type=int, default=1024, help="beats of a drain")
    parser.add_argument("--tile-cycles", type=int, help="the tile period that the run must print")
    parser.add_argument("--reference", help="log of the same test on another view of the design")
    parser.add_argument("--reference-name", default="rtl")
    args = parser.parse_args()

    try:
        beats = read_run(args.log, args.name)
        tiles, aborted = read_summary(args.log, args.name, beats)
        split_tiles(beats, args.quads, tiles, args.name)
        figures = read_tile_cycles(args.log)
        if args.tile_cycles is not None and figures != [args.tile_cycles]:
            raise TraceError(f"{args.name}: tile_cycles figures {figures or 'none'}, expected [{args.tile_cycles}]")
        if args.reference:
            reference = read_run(args.reference, args.reference_name)
            ring = read_ring(args.log, args.name)
            reference_ring = read_ring(args.reference, args.reference_name)
    except (OSError, TraceError) as error:
        print(f"MODEL FAIL {error}")
        return 1

    print(f"MODEL {args.name}: {len(beats)} beats, every one checked against the model cycle by cycle, "
          f"{tiles} drains of {args.quads}, {aborted} tiles aborted"
          + (f", tile_cycles {figures[0]}" if args.tile_cycles is not None else ""))
    if not args.reference:
        return 0

    names = [args.reference_name, args.name]
    difference = compare(reference, beats, names)
    if difference:
        print(difference.replace("COMPARE FAIL", "MODEL FAIL"))
        return 1
    figures, difference = compare_ring(reference_ring, ring, names, 0x3A, set())
    if difference:
        print(difference.replace("COMPARE FAIL", "MODEL FAIL"))
        return 1
    print(f"MODEL {args.name} against {args.reference_name}: {len(beats)} beats and {figures[0]} ring bytes identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst slack of each class of path in two path_classes logs, side by side."""

import argparse
import re
import sys

LINE = re.compile(r"^PATHS (\S+)\s+(-?\d+\.\d+)\s+(\S+) -> (\S+)$")


def read_classes(path):
    classes = {}
    done = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("PATHS"):
                continue
            if line == "PATHS done":
                done = True
                continue
            if "clock slew" in line:
                classes.setdefault("sram_read_conditions", line.split(None, 2)[2])
                continue
            match = LINE.match(line)
            if not match:
                sys.exit("compare_path_classes: unparsed line in %s: %s" % (path, line))
            classes[match.group(1)] = float(match.group(2))
    if not done:
        sys.exit("compare_path_classes: %s did not finish" % path)
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before = read_classes(args.before)
    after = read_classes(args.after)
    if set(before) != set(after):
        sys.exit("compare_path_classes: classes differ: %s" % sorted(set(before) ^ set(after)))
    print("%-16s %9s %9s %8s" % ("class", args.labels[0], args.labels[1], "change"))
    for name in before:
        if name == "sram_read_conditions":
            continue
        print("%-16s %9.3f %9.3f %+8.3f" % (name, before[name], after[name], after[name] - before[name]))
    if "sram_read_conditions" in before:
        print("SRAM read, %s: %s" % (args.labels[0], before["sram_read_conditions"]))
        print("SRAM read, %s: %s" % (args.labels[1], after["sram_read_conditions"]))


if __name__ == "__main__":
    main()

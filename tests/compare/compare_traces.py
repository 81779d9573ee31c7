#!/usr/bin/env python3
"""Compares the output beats that two runs of the testbench printed with +trace."""

import argparse
import re
import sys

BEAT_LINE = re.compile(r"^BEAT (\d+) ([0-9a-f]{64}) ([0-9a-f]{4})$")


class TraceError(Exception):
    pass


def read_run(path, name):
    beats = []
    passed_at = None
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("BEAT"):
                match = BEAT_LINE.match(line)
                if not match:
                    raise TraceError(f"{name}: unparsed beat at line {number}: {line[:120]}")
                if passed_at is not None:
                    raise TraceError(f"{name}: beat after BENCH PASS at line {number}")
                cycle, data, user = match.groups()
                beats.append((int(cycle), data, user, number))
            elif line.startswith("BENCH FAIL"):
                raise TraceError(f"{name}: BENCH FAIL at line {number}")
            elif line.startswith("ERROR"):
                raise TraceError(f"{name}: bench error at line {number}: {line[:160]}")
            elif line == "BENCH PASS":
                if passed_at is not None:
                    raise TraceError(f"{name}: BENCH PASS twice, at lines {passed_at} and {number}")
                passed_at = number
    if passed_at is None:
        raise TraceError(f"{name}: no BENCH PASS in {path}")
    if not beats:
        raise TraceError(f"{name}: no beats in {path} (was the run made with +trace?)")
    return beats


def describe(name, beat):
    cycle, data, user, number = beat
    return f"{name} line {number}: cycle {cycle} tdata {data} tuser {user}"


def compare(first, second, names):
    for index, (a, b) in enumerate(zip(first, second)):
        if a[:3] != b[:3]:
            fields = [field for field, x, y in zip(("cycle", "tdata", "tuser"), a[:3], b[:3]) if x != y]
            return (f"COMPARE FAIL beat {index}: {' and '.join(fields)} differ\n"
                    f"  {describe(names[0], a)}\n  {describe(names[1], b)}")
    if len(first) != len(second):
        longer, name = (first, names[0]) if len(first) > len(second) else (second, names[1])
        extra = longer[min(len(first), len(second))]
        return (f"COMPARE FAIL beat count {names[0]} {len(first)}, {names[1]} {len(second)}\n"
                f"  first unmatched: {describe(name, extra)}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="log of the first run")
    parser.add_argument("second", help="log of the second run")
    parser.add_argument("--names", nargs=2, default=["first", "second"], metavar="NAME")
    args = parser.parse_args()

    try:
        first = read_run(args.first, args.names[0])
        second = read_run(args.second, args.names[1])
    except (OSError, TraceError) as error:
        print(f"COMPARE FAIL {error}")
        return 1

    difference = compare(first, second, args.names)
    if difference:
        print(difference)
        return 1
    print(f"COMPARE beats {len(first)} identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())

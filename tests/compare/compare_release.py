#!/usr/bin/env python3
"""Compares two releases' runs of the testbench: output beats, and the ring bytes that the monitor printed."""

import argparse
import re
import sys

from compare_traces import TraceError, compare, read_run

RING_LINE = re.compile(r"^RING (\d+) 1 ([0-9a-f]{2})$")


def read_ring(path, name):
    ring = []
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.startswith("RING"):
                continue
            match = RING_LINE.match(line)
            if not match:
                raise TraceError(f"{name}: unparsed ring byte at line {number}: {line[:120]}")
            edge = int(match.group(1))
            if ring and edge <= ring[-1][0]:
                raise TraceError(f"{name}: ring edge {edge} out of order at line {number}")
            ring.append((edge, int(match.group(2), 16), number))
    if not ring:
        raise TraceError(f"{name}: no ring bytes in {path} (was the ring monitor a top?)")
    return ring


def packets(ring):
    """Splits the ring bytes into packets, at every edge without a byte."""
    start = 0
    for index in range(1, len(ring) + 1):
        if index == len(ring) or ring[index][0] != ring[index - 1][0] + 1:
            yield start, index
            start = index


def free_bytes(ring, node, registers):
    """Positions of the data bytes of replies to reads of the given registers of this node."""
    free = set()
    for start, end in packets(ring):
        if end - start < 2:
            continue
        address, command = ring[start][1], ring[start + 1][1]
        if address == node and not command & 0x80 and command & 0x7F in registers:
            free.update(range(start + 2, min(start + 6, end)))
    return free


def describe(name, byte):
    edge, value, number = byte
    return f"{name} line {number}: clk_ring edge {edge} byte {value:02x}"


def compare_ring(first, second, names, node, registers):
    free = free_bytes(first, node, registers) & free_bytes(second, node, registers)
    differ = 0
    for index, (a, b) in enumerate(zip(first, second)):
        if a[0] != b[0]:
            return None, (f"COMPARE FAIL ring byte {index}: edges differ\n"
                          f"  {describe(names[0], a)}\n  {describe(names[1], b)}")
        if a[1] != b[1]:
            if index not in free:
                where = "outside the data of a free read" if registers else "and no register is free"
                return None, (f"COMPARE FAIL ring byte {index}: bytes differ {where}\n"
                              f"  {describe(names[0], a)}\n  {describe(names[1], b)}")
            differ += 1
    if len(first) != len(second):
        longer, name = (first, names[0]) if len(first) > len(second) else (second, names[1])
        extra = longer[min(len(first), len(second))]
        return None, (f"COMPARE FAIL ring byte count {names[0]} {len(first)}, {names[1]} {len(second)}\n"
                      f"  first unmatched: {describe(name, extra)}")
    return (len(first), len(free), differ), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="log of the first run")
    parser.add_argument("second", help="log of the second run")
    parser.add_argument("--names", nargs=2, default=["first", "second"], metavar="NAME")
    parser.add_argument("--node", type=lambda text: int(text, 0), default=0x3A, help="ring address of the design")
    parser.add_argument("--free-registers", type=int, nargs="*", default=[0, 7], metavar="ADDRESS",
                        help="registers whose read data may differ; given with no address, none may")
    args = parser.parse_args()

    try:
        first = read_run(args.first, args.names[0])
        second = read_run(args.second, args.names[1])
        first_ring = read_ring(args.first, args.names[0])
        second_ring = read_ring(args.second, args.names[1])
    except (OSError, TraceError) as error:
        print(f"COMPARE FAIL {error}")
        return 1

    difference = compare(first, second, args.names)
    if difference:
        print(difference)
        return 1
    figures, difference = compare_ring(first_ring, second_ring, args.names, args.node, set(args.free_registers))
    if difference:
        print(difference)
        return 1

    ring_bytes, free, differ = figures
    if not args.free_registers:
        print(f"COMPARE beats {len(first)} identical, ring bytes {ring_bytes} compared, "
              f"none free (no register's read data may differ), all identical")
        return 0
    registers = " and ".join(str(address) for address in args.free_registers)
    print(f"COMPARE beats {len(first)} identical, ring bytes {ring_bytes} compared, "
          f"{free} of them free (read data of registers {registers}), {differ} differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())

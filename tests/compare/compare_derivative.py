#!/usr/bin/env python3
"""Compares the 64-row derivative's run of release 1.3's workload with release 1.3's own run."""

import argparse
import re
import sys

from compare_release import packets, read_ring
from compare_traces import TraceError, read_run

SUMMARY_LINE = re.compile(r"^(\w+): (\d+) output beats checked, (\d+) tiles drained, (\d+) aborted")
NODE = 0x3A
REG_ID = 0
REG_FRAME_SIZE = 2


def read_summary(path, name, beats):
    """Beats checked against the bench's model and tiles drained, which must account for every traced beat."""
    found = None
    with open(path, errors="replace") as log:
        for line in log:
            match = SUMMARY_LINE.match(line)
            if match:
                if found is not None:
                    raise TraceError(f"{name}: two bench summaries in {path}")
                found = tuple(int(group) for group in match.groups()[1:])
    if found is None:
        raise TraceError(f"{name}: no bench summary ('N output beats checked') in {path}")
    checked, tiles, aborted = found
    if checked != len(beats):
        raise TraceError(f"{name}: the bench checked {checked} beats against its model, but {len(beats)} were traced")
    return tiles, aborted


def split_tiles(beats, quads, tiles, name):
    """The drains, each of quads beats on consecutive cycles."""
    if len(beats) != tiles * quads:
        raise TraceError(f"{name}: {len(beats)} beats, not {tiles} drains of {quads}")
    drains = [beats[tile * quads:(tile + 1) * quads] for tile in range(tiles)]
    for tile, drain in enumerate(drains):
        for index, beat in enumerate(drain):
            if beat[0] != drain[0][0] + index:
                raise TraceError(f"{name}: tile {tile} beat {index} at cycle {beat[0]}, not "
                                 f"{drain[0][0] + index} (line {beat[3]}): the drain is not one beat a cycle")
    return drains


def compare_beats(old, new, names, old_quads, new_quads):
    """Beats 0 to old_quads - 1 of every tile equal, and each tile exactly new_quads - old_quads cycles later than the one before."""
    shift = new_quads - old_quads
    offsets = []
    for tile, (old_drain, new_drain) in enumerate(zip(old, new)):
        for index in range(old_quads):
            a, b = old_drain[index], new_drain[index]
            if a[1:3] != b[1:3]:
                fields = [field for field, x, y in zip(("tdata", "tuser"), a[1:3], b[1:3]) if x != y]
                return None, (f"COMPARE FAIL tile {tile} beat {index}: {' and '.join(fields)} differ\n"
                              f"  {names[0]} line {a[3]}: tdata {a[1]} tuser {a[2]}\n"
                              f"  {names[1]} line {b[3]}: tdata {b[1]} tuser {b[2]}")
        offsets.append(new_drain[0][0] - old_drain[0][0])
        if tile > 0 and offsets[tile] - offsets[tile - 1] != shift:
            return None, (f"COMPARE FAIL tile {tile}: drain starts {offsets[tile] - offsets[tile - 1]} cycles later "
                          f"than tile {tile - 1}'s, relative to {names[0]}, not {shift}\n"
                          f"  {names[0]} line {old_drain[0][3]}: cycle {old_drain[0][0]}\n"
                          f"  {names[1]} line {new_drain[0][3]}: cycle {new_drain[0][0]}")
    return offsets, None


def filled_cells(drains, first):
    """Cells of beats first and up that hold a value (hole flag low)."""
    return sum(16 - bin(int(beat[2], 16)).count("1") for drain in drains for beat in drain[first:])


def ring_packets(ring):
    return [[byte for _, byte, _ in ring[start:end]] for start, end in packets(ring)]


def read_reply(packet):
    """Register and value of this node's reply to a read, else None."""
    if len(packet) != 7 or packet[0] != NODE or packet[1] & 0x80:
        return None
    return packet[1] & 0x7F, int.from_bytes(bytes(packet[2:6]), "little")


def compare_ring(old, new, names, ids, sizes):
    """Packets equal byte for byte, but for the data of ID reads, which must be each release's ID, and of
    FRAME_SIZE reads before the first write to it, which may differ only as the two reset values."""
    old_packets, new_packets = ring_packets(old), ring_packets(new)
    if len(old_packets) != len(new_packets):
        return None, f"COMPARE FAIL ring packets {names[0]} {len(old_packets)}, {names[1]} {len(new_packets)}"
    id_reads = size_resets = size_equal = 0
    size_written = False
    for number, (a, b) in enumerate(zip(old_packets, new_packets)):
        where = f"ring packet {number} ({names[0]} {' '.join(f'{x:02x}' for x in a)}, " \
                f"{names[1]} {' '.join(f'{x:02x}' for x in b)})"
        if len(a) != len(b):
            return None, f"COMPARE FAIL {where}: lengths differ"
        if a == b and read_reply(a) is None:
            if len(a) == 7 and a[0] == NODE and a[1] == 0x80 | REG_FRAME_SIZE and a[6] & 0x01:
                size_written = True
            continue
        reply_a, reply_b = read_reply(a), read_reply(b)
        if reply_a is None or reply_b is None or reply_a[0] != reply_b[0] or a[:2] + a[6:] != b[:2] + b[6:]:
            return None, f"COMPARE FAIL {where}: bytes differ outside the data of a read"
        register = reply_a[0]
        values = (reply_a[1], reply_b[1])
        if not a[6] & 0x01:
            if a != b:
                return None, f"COMPARE FAIL {where}: a refused read differs"
            continue
        if register == REG_ID:
            if values != ids:
                return None, (f"COMPARE FAIL {where}: ID reads {values[0]:08x} and {values[1]:08x}, "
                              f"not {ids[0]:08x} and {ids[1]:08x}")
            id_reads += 1
        elif register == REG_FRAME_SIZE:
            if values == sizes and not size_written:
                size_resets += 1
            elif values[0] == values[1]:
                size_equal += 1
            else:
                return None, (f"COMPARE FAIL {where}: FRAME_SIZE reads {values[0]:08x} and {values[1]:08x}, "
                              f"neither equal nor, before it was written, the reset values "
                              f"{sizes[0]:08x} and {sizes[1]:08x}")
        elif a != b:
            return None, f"COMPARE FAIL {where}: read data of register {register} differ"
    if id_reads == 0:
        return None, "COMPARE FAIL no ID read was done, so the derivative's ID went unchecked"
    return (len(old_packets), sum(len(packet) for packet in old_packets), id_reads, size_resets, size_equal), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="log of release 1.3's run")
    parser.add_argument("new", help="log of the derivative's run")
    parser.add_argument("--names", nargs=2, default=["1.3", "1.4"], metavar="NAME")
    parser.add_argument("--quads", nargs=2, type=int, default=[512, 1024], metavar="BEATS",
                        help="beats of a drain in each release")
    parser.add_argument("--ids", nargs=2, type=lambda text: int(text, 0), default=[0x445A0003, 0x445A0104],
                        metavar="ID")
    parser.add_argument("--frame-size-resets", nargs=2, type=lambda text: int(text, 0), default=[0x1222, 0x2222],
                        metavar="VALUE")
    args = parser.parse_args()
    names = args.names

    try:
        old, new = read_run(args.old, names[0]), read_run(args.new, names[1])
        old_tiles, old_aborted = read_summary(args.old, names[0], old)
        new_tiles, new_aborted = read_summary(args.new, names[1], new)
        if (old_tiles, old_aborted) != (new_tiles, new_aborted):
            raise TraceError(f"tiles drained and aborted: {names[0]} {old_tiles} and {old_aborted}, "
                             f"{names[1]} {new_tiles} and {new_aborted}")
        old_drains = split_tiles(old, args.quads[0], old_tiles, names[0])
        new_drains = split_tiles(new, args.quads[1], new_tiles, names[1])
        old_ring, new_ring = read_ring(args.old, names[0]), read_ring(args.new, names[1])
    except (OSError, TraceError) as error:
        print(f"COMPARE FAIL {error}")
        return 1

    offsets, difference = compare_beats(old_drains, new_drains, names, *args.quads)
    if difference:
        print(difference)
        return 1
    figures, difference = compare_ring(old_ring, new_ring, names, tuple(args.ids), tuple(args.frame_size_resets))
    if difference:
        print(difference)
        return 1

    packet_count, byte_count, id_reads, size_resets, size_equal = figures
    upper = new_tiles * (args.quads[1] - args.quads[0])
    print(f"COMPARE tiles {new_tiles}: beats 0 to {args.quads[0] - 1} of each identical ({new_tiles * args.quads[0]} "
          f"beats), drains {', '.join(str(offset) for offset in offsets)} cycles later in {names[1]}; "
          f"ring packets {packet_count} ({byte_count} bytes) identical but for {id_reads} ID reads and "
          f"{size_resets} FRAME_SIZE reads of the reset value ({size_equal} FRAME_SIZE reads equal)")
    print(f"COMPARE beats {args.quads[0]} to {args.quads[1] - 1}: {upper} beats, all checked by {names[1]}'s bench "
          f"against its model, {filled_cells(new_drains, args.quads[0])} of {16 * upper} cells filled")
    return 0


if __name__ == "__main__":
    sys.exit(main())

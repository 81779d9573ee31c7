#!/usr/bin/env python3
"""Runs compare_release.py on two releases' logs and on altered copies, each with the verdict it must give."""

import argparse
import pathlib
import subprocess
import sys

COMPARER = pathlib.Path(__file__).with_name("compare_release.py")
NODE = 0x3A
STATUS = 4


def beat_indices(lines):
    return [index for index, line in enumerate(lines) if line.startswith("BEAT ")]


def ring_packets(lines):
    """Line indices of each packet's bytes, split at every edge without a byte."""
    packets = []
    last_edge = None
    for index, line in enumerate(lines):
        if not line.startswith("RING "):
            continue
        edge = int(line.split()[1])
        if last_edge is None or edge != last_edge + 1:
            packets.append([])
        packets[-1].append(index)
        last_edge = edge
    return packets


def ring_byte(line):
    return int(line.split()[3], 16)


def set_ring_byte(lines, index, value):
    words = lines[index].split()
    words[3] = f"{value:02x}"
    lines[index] = " ".join(words) + "\n"


def read_reply(lines, registers):
    """The first reply of this node to a read of one of the given registers."""
    for packet in ring_packets(lines):
        if len(packet) < 7 or ring_byte(lines[packet[0]]) != NODE:
            continue
        command = ring_byte(lines[packet[1]])
        if not command & 0x80 and command & 0x7F in registers:
            return packet
    raise LookupError(f"no reply to a read of register {' or '.join(str(address) for address in sorted(registers))}")


def beat_data(first, second):
    index = beat_indices(second)[len(beat_indices(second)) // 2]
    words = second[index].split()
    words[2] = words[2][:-1] + ("0" if words[2][-1] != "0" else "1")
    second[index] = " ".join(words) + "\n"


def beat_late(first, second):
    index = beat_indices(second)[len(beat_indices(second)) // 3]
    words = second[index].split()
    words[1] = str(int(words[1]) + 1)
    second[index] = " ".join(words) + "\n"


def other_read_data(first, second):
    packet = read_reply(second, set(range(1, 7)) | set(range(8, 128)))
    set_ring_byte(second, packet[2], ring_byte(second[packet[2]]) ^ 0x01)


# Not every test reads register 0 or 7, so a reply to a read of STATUS is
# turned into a read of the register in both copies.
def as_read_of(address, first, second):
    for lines in (first, second):
        packet = read_reply(lines, {STATUS})
        set_ring_byte(lines, packet[1], address)
    return read_reply(second, {address})


def read_7_data(first, second):
    packet = as_read_of(7, first, second)
    set_ring_byte(second, packet[3], ring_byte(second[packet[3]]) ^ 0x80)


def read_0_data(first, second):
    packet = as_read_of(0, first, second)
    set_ring_byte(second, packet[5], ring_byte(second[packet[5]]) ^ 0x44)


def read_7_status(first, second):
    packet = as_read_of(7, first, second)
    set_ring_byte(second, packet[6], ring_byte(second[packet[6]]) ^ 0x03)


def ring_unknown(first, second):
    packet = read_reply(second, {STATUS})
    second[packet[2]] = " ".join(second[packet[2]].split()[:3] + ["xx"]) + "\n"


def no_ring(first, second):
    second[:] = [line for line in second if not line.startswith("RING ")]


def no_pass(first, second):
    second[:] = [line for line in second if line.strip() != "BENCH PASS"]


# The read data of a free register may differ, and that of any other
# register must not.
def cases(free):
    return [
        (beat_data, "fail"),
        (beat_late, "fail"),
        (other_read_data, "fail"),
        (read_7_data, "pass" if 7 in free else "fail"),
        (read_0_data, "pass" if 0 in free else "fail"),
        (read_7_status, "fail"),
        (ring_unknown, "fail"),
        (no_ring, "fail"),
        (no_pass, "fail"),
    ]


def run(first, second, names, free):
    command = [sys.executable, str(COMPARER), str(first), str(second), "--names", *names]
    if free is not None:
        command += ["--free-registers", *(str(address) for address in free)]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout.strip().splitlines()
    verdict = "pass" if result.returncode == 0 and output and output[0].startswith("COMPARE beats") else "fail"
    if result.returncode not in (0, 1):
        verdict = "error"
    return verdict, output[0] if output else f"(no output, exit {result.returncode})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=pathlib.Path, help="log of the older release")
    parser.add_argument("second", type=pathlib.Path, help="log of the newer release")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the altered copies")
    parser.add_argument("--names", nargs=2, default=["1.0", "1.1"], metavar="NAME")
    parser.add_argument("--free-registers", type=int, nargs="*", metavar="ADDRESS",
                        help="passed on to the comparison; given with no address, no register is free")
    args = parser.parse_args()
    free = [0, 7] if args.free_registers is None else args.free_registers
    checks = cases(free)

    args.out.mkdir(parents=True, exist_ok=True)
    first_lines = args.first.read_text(errors="replace").splitlines(keepends=True)
    second_lines = args.second.read_text(errors="replace").splitlines(keepends=True)

    missed = 0
    verdict, line = run(args.first, args.second, args.names, args.free_registers)
    print(f"good logs: {verdict} ({line})")
    if verdict != "pass":
        missed += 1

    for alter, expected in checks:
        first, second = list(first_lines), list(second_lines)
        try:
            alter(first, second)
        except LookupError as error:
            print(f"{alter.__name__}: MISS, no copy made ({error})")
            missed += 1
            continue
        first_copy = args.out / f"{alter.__name__}_{args.names[0]}.log"
        second_copy = args.out / f"{alter.__name__}_{args.names[1]}.log"
        first_copy.write_text("".join(first))
        second_copy.write_text("".join(second))
        if first == first_lines and second == second_lines:
            print(f"{alter.__name__}: MISS, the copies are unchanged")
            missed += 1
            continue
        verdict, line = run(first_copy, second_copy, args.names, args.free_registers)
        if verdict == expected:
            print(f"{alter.__name__}: {verdict} as it must ({line})")
        else:
            print(f"{alter.__name__}: MISS, {verdict} where it must {expected} ({line})")
            missed += 1

    print(f"{args.second.parent.name}: {len(checks) + 1 - missed} of {len(checks) + 1} cases as expected")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

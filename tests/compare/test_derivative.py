#!/usr/bin/env python3
"""Runs compare_derivative.py or check_model_run.py on good logs and on altered copies, each with the verdict it must give."""

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).parent
NODE = 0x3A
REG_ID = 0
REG_FRAME_SIZE = 2
REG_STATUS = 4
SUMMARY = re.compile(r"^(\w+: )(\d+)( output beats checked.*)$")


def beat_indices(lines):
    return [index for index, line in enumerate(lines) if line.startswith("BEAT ")]


def set_word(lines, index, position, text):
    words = lines[index].split()
    words[position] = text
    lines[index] = " ".join(words) + "\n"


def flip_digit(text):
    return text[:-1] + ("0" if text[-1] != "0" else "1")


def packets(lines):
    """Line indices of each ring packet, split at every edge without a byte."""
    found, last = [], None
    for index, line in enumerate(lines):
        if line.startswith("RING "):
            edge = int(line.split()[1])
            if last is None or edge != last + 1:
                found.append([])
            found[-1].append(index)
            last = edge
    return found


def ring_byte(lines, index):
    return int(lines[index].split()[3], 16)


def set_ring_byte(lines, index, value):
    set_word(lines, index, 3, f"{value:02x}")


def replies(lines, register, write=False):
    """This node's packets to the register, reads or writes."""
    return [packet for packet in packets(lines) if len(packet) == 7 and ring_byte(lines, packet[0]) == NODE
            and ring_byte(lines, packet[1]) == register | (0x80 if write else 0)]


def first(found, what):
    if not found:
        raise LookupError(f"no {what}")
    return found[0]


# Alterations of the derivative's log, beside release 1.3's, for the release comparison
def low_beat_data(old, new, quads):
    index = beat_indices(new)[quads + 100]
    set_word(new, index, 2, flip_digit(new[index].split()[2]))


def low_beat_user(old, new, quads):
    index = beat_indices(new)[2 * quads + 511]
    set_word(new, index, 3, flip_digit(new[index].split()[3]))


def low_beat_late(old, new, quads):
    index = beat_indices(new)[300]
    set_word(new, index, 1, str(int(new[index].split()[1]) + 1))


def tile_late(old, new, quads):
    for index in beat_indices(new)[2 * quads:3 * quads]:
        set_word(new, index, 1, str(int(new[index].split()[1]) + 1))


def beat_dropped(old, new, quads):
    del new[beat_indices(new)[quads + 700]]


def unchecked_beat(old, new, quads):
    for index, line in enumerate(new):
        match = SUMMARY.match(line.rstrip("\n"))
        if match:
            new[index] = f"{match.group(1)}{int(match.group(2)) - 1}{match.group(3)}\n"
            return
    raise LookupError("no bench summary")


def id_value(old, new, quads):
    packet = first(replies(new, REG_ID), "ID read")
    set_ring_byte(new, packet[2], ring_byte(new, packet[2]) ^ 0x01)


def id_unchanged(old, new, quads):
    old_packet, new_packet = first(replies(old, REG_ID), "ID read"), first(replies(new, REG_ID), "ID read")
    for a, b in zip(old_packet, new_packet):
        set_ring_byte(new, b, ring_byte(old, a))


def frame_size_other(old, new, quads):
    packet = first(replies(new, REG_FRAME_SIZE), "FRAME_SIZE read")
    set_ring_byte(new, packet[3], 0x33)


def frame_size_after_write(old, new, quads):
    found = replies(new, REG_FRAME_SIZE)
    if len(found) < 2:
        raise LookupError("no FRAME_SIZE read after the write")
    set_ring_byte(new, found[1][3], 0x22)


def frame_size_write(old, new, quads):
    packet = first(replies(new, REG_FRAME_SIZE, write=True), "FRAME_SIZE write")
    set_ring_byte(new, packet[3], 0x22)


def status_read(old, new, quads):
    packet = first(replies(new, REG_STATUS), "STATUS read")
    set_ring_byte(new, packet[3], ring_byte(new, packet[3]) ^ 0x01)


def packet_dropped(old, new, quads):
    packet = packets(new)[-1]
    for index in reversed(packet):
        del new[index]


def no_pass(old, new, quads):
    new[:] = [line for line in new if line.strip() != "BENCH PASS"]


# Rows 32 to 63 are held to the model by the bench as it runs, not by the
# comparison of logs, so an altered beat there passes here.
def high_beat_data(old, new, quads):
    index = beat_indices(new)[quads + 800]
    set_word(new, index, 2, flip_digit(new[index].split()[2]))


RELEASE_CASES = [
    (low_beat_data, "fail"),
    (low_beat_user, "fail"),
    (low_beat_late, "fail"),
    (tile_late, "fail"),
    (beat_dropped, "fail"),
    (unchecked_beat, "fail"),
    (id_value, "fail"),
    (id_unchanged, "fail"),
    (frame_size_other, "fail"),
    (frame_size_after_write, "fail"),
    (frame_size_write, "fail"),
    (status_read, "fail"),
    (packet_dropped, "fail"),
    (no_pass, "fail"),
    (high_beat_data, "pass"),
]


# Alterations of the netlist's log, beside the RTL's, for the model check
def beat_data(reference, log, quads):
    index = beat_indices(log)[len(beat_indices(log)) // 2]
    set_word(log, index, 2, flip_digit(log[index].split()[2]))


def beat_late(reference, log, quads):
    for index in beat_indices(log)[-quads:]:
        set_word(log, index, 1, str(int(log[index].split()[1]) + 1))


def drain_gap(reference, log, quads):
    index = beat_indices(log)[quads // 2]
    set_word(log, index, 1, str(int(log[index].split()[1]) + 1))


def model_beat_dropped(reference, log, quads):
    del log[beat_indices(log)[-1]]


def model_unchecked_beat(reference, log, quads):
    unchecked_beat(reference, log, quads)


def tile_cycles(reference, log, quads):
    for index, line in enumerate(log):
        if line.startswith("FIGURE tile_cycles "):
            set_word(log, index, 2, str(int(line.split()[2]) + 16))
            return
    raise LookupError("no FIGURE tile_cycles")


def ring_changed(reference, log, quads):
    packet = first(replies(log, REG_STATUS), "STATUS read")
    set_ring_byte(log, packet[4], ring_byte(log, packet[4]) ^ 0x10)


def bench_fail(reference, log, quads):
    log.append("BENCH FAIL\n")


def bench_error(reference, log, quads):
    log.insert(beat_indices(log)[10], "ERROR at 1.000 ns (clk edge 1, clk_ring edge 1): output differs\n")


def model_cases(tile_cycles_given):
    cases = [
        (beat_data, "fail"),
        (beat_late, "fail"),
        (drain_gap, "fail"),
        (model_beat_dropped, "fail"),
        (model_unchecked_beat, "fail"),
        (ring_changed, "fail"),
        (bench_fail, "fail"),
        (bench_error, "fail"),
    ]
    if tile_cycles_given:
        cases.append((tile_cycles, "fail"))
    return cases


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    output = result.stdout.strip().splitlines()
    if result.returncode not in (0, 1):
        return "error", f"exit {result.returncode}: {' '.join(result.stderr.strip().splitlines()[-1:])}"
    failures = [line for line in output if line.startswith(("COMPARE FAIL", "MODEL FAIL"))]
    verdict = "pass" if result.returncode == 0 and output and not failures else "fail"
    return verdict, (failures or output or [f"no output, exit {result.returncode}"])[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["release", "model"])
    parser.add_argument("first", type=pathlib.Path, help="release 1.3's log, or the RTL's")
    parser.add_argument("second", type=pathlib.Path, help="the derivative's log, or the netlist's")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the altered copies")
    parser.add_argument("--quads", type=int, default=1024, help="beats of the derivative's drain")
    parser.add_argument("--tile-cycles", type=int)
    args = parser.parse_args()

    if args.kind == "release":
        checks = RELEASE_CASES
        names = ["1.3", "1.4"]

        def command(first, second):
            return [str(HERE / "compare_derivative.py"), str(first), str(second), "--names", *names]
    else:
        checks = model_cases(args.tile_cycles is not None)
        names = ["rtl", "netlist"]

        def command(first, second):
            extra = ["--tile-cycles", str(args.tile_cycles)] if args.tile_cycles is not None else []
            return [str(HERE / "check_model_run.py"), str(second), "--name", "netlist", "--reference", str(first),
                    "--quads", str(args.quads), *extra]

    args.out.mkdir(parents=True, exist_ok=True)
    first_lines = args.first.read_text(errors="replace").splitlines(keepends=True)
    second_lines = args.second.read_text(errors="replace").splitlines(keepends=True)

    missed = 0
    verdict, line = run(command(args.first, args.second))
    print(f"good logs: {verdict} ({line})")
    if verdict != "pass":
        missed += 1

    for alter, expected in checks:
        first, second = list(first_lines), list(second_lines)
        try:
            alter(first, second, args.quads)
        except (LookupError, IndexError) as error:
            print(f"{alter.__name__}: MISS, no copy made ({error})")
            missed += 1
            continue
        if first == first_lines and second == second_lines:
            print(f"{alter.__name__}: MISS, the copies are unchanged")
            missed += 1
            continue
        first_copy = args.out / f"{alter.__name__}_{names[0]}.log"
        second_copy = args.out / f"{alter.__name__}_{names[1]}.log"
        first_copy.write_text("".join(first))
        second_copy.write_text("".join(second))
        verdict, line = run(command(first_copy, second_copy))
        if verdict == expected:
            print(f"{alter.__name__}: {verdict} as it must ({line})")
        else:
            print(f"{alter.__name__}: MISS, {verdict} where it must {expected} ({line})")
            missed += 1

    print(f"{args.kind}: {len(checks) + 1 - missed} of {len(checks) + 1} cases as expected")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

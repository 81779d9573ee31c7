#!/usr/bin/env python3
"""Runs compare_traces.py on two good logs and on bad copies made from them, each of which must fail."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

COMPARER = pathlib.Path(__file__).with_name("compare_traces.py")


def beat_indices(lines):
    return [index for index, line in enumerate(lines) if line.startswith("BEAT ")]


def alter_data(lines):
    index = beat_indices(lines)[len(beat_indices(lines)) // 2]
    words = lines[index].split()
    digit = "0" if words[2][-1] != "0" else "1"
    words[2] = words[2][:-1] + digit
    lines[index] = " ".join(words) + "\n"
    return lines


def alter_cycle(lines):
    index = beat_indices(lines)[-1]
    words = lines[index].split()
    words[1] = str(int(words[1]) + 1)
    lines[index] = " ".join(words) + "\n"
    return lines


def alter_user(lines):
    index = beat_indices(lines)[0]
    words = lines[index].split()
    words[3] = "0001" if words[3] != "0001" else "0000"
    lines[index] = " ".join(words) + "\n"
    return lines


def drop_beat(lines):
    del lines[beat_indices(lines)[100]]
    return lines


def unknown_bit(lines):
    index = beat_indices(lines)[7]
    lines[index] = re.sub(r"^(BEAT \d+ )(.)", r"\1x", lines[index])
    return lines


def no_trace(lines):
    return [line for line in lines if not line.startswith("BEAT ")]


def no_pass(lines):
    return [line for line in lines if line.strip() != "BENCH PASS"]


def bench_fail(lines):
    return lines + ["BENCH FAIL\n"]


BAD_COPIES = [alter_data, alter_cycle, alter_user, drop_beat, unknown_bit, no_trace, no_pass, bench_fail]


def run(first, second):
    result = subprocess.run([sys.executable, str(COMPARER), str(first), str(second), "--names", "first", "second"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[0] if result.stdout.strip() else "(no output)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path)
    args = parser.parse_args()

    passed = 0
    failed = 0
    status, line = run(args.first, args.second)
    if status == 0 and line.startswith("COMPARE beats"):
        passed += 1
        print(f"good logs: pass ({line})")
    else:
        failed += 1
        print(f"good logs: MISS, exit {status} ({line})")

    lines = args.second.read_text(errors="replace").splitlines(keepends=True)
    if len(beat_indices(lines)) <= 100:
        print(f"{args.second}: too few beats to make the bad copies")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        for make_copy in BAD_COPIES:
            bad = pathlib.Path(folder) / f"{make_copy.__name__}.log"
            bad.write_text("".join(make_copy(list(lines))))
            status, line = run(args.first, bad)
            if status == 1 and line.startswith("COMPARE FAIL"):
                passed += 1
                print(f"{make_copy.__name__}: refused ({line})")
            else:
                failed += 1
                print(f"{make_copy.__name__}: MISS, exit {status} ({line})")

    print(f"compare: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

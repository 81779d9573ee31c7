#!/usr/bin/env python3
"""Renames the words of a memory built from registers in a netlist copy, by an address mask."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--array", required=True, help="name of the memory array, such as mem_arr")
    parser.add_argument("--xor", required=True, type=lambda value: int(value, 0),
                        help="mask applied to each word's index")
    parser.add_argument("--words", required=True, type=int, help="words in each memory")
    parser.add_argument("--memories", required=True, type=int, help="memories that must be found")
    arguments = parser.parse_args()

    # Every index is renamed at once, so the mask may map two words onto
    # each other without a clash
    pattern = re.compile(r"([^\s(),]*\b" + re.escape(arguments.array) + r")\[(\d+)\]")
    seen = {}

    def rename(match):
        index = int(match.group(2))
        if index >= arguments.words:
            sys.exit(f"word {index} of {match.group(1)} is past {arguments.words}")
        seen.setdefault(match.group(1).lstrip("\\"), set()).add(index)
        return f"{match.group(1)}[{index ^ arguments.xor}]"

    text = pathlib.Path(arguments.netlist).read_text()
    renamed = pattern.sub(rename, text)

    # A memory that lost words to synthesis would leave some of the golden's
    # words unpaired, so each must have them all
    if len(seen) != arguments.memories:
        sys.exit(f"found {len(seen)} memories named {arguments.array}, expected {arguments.memories}")
    for memory, indexes in sorted(seen.items()):
        if len(indexes) != arguments.words:
            sys.exit(f"{memory} has {len(indexes)} words, expected {arguments.words}")
    pathlib.Path(arguments.out).write_text(renamed)
    for memory in sorted(seen):
        print(f"renamed {arguments.words} words of {memory}, index xor {arguments.xor:#x}")


if __name__ == "__main__":
    main()

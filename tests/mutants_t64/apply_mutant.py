#!/usr/bin/env python3
"""Writes a copy of the derivative's RTL with one mutant of mutate.py built in."""
import argparse
import pathlib
import shutil
import sys

from mutate import MUTANTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the derivative's RTL")
    parser.add_argument("--out", required=True, help="folder of the mutated copy")
    parser.add_argument("--mutant", required=True, type=int, help="number of the mutant")
    arguments = parser.parse_args()

    entries = [entry for entry in MUTANTS if entry[0] == arguments.mutant]
    if len(entries) != 1:
        sys.exit(f"no mutant {arguments.mutant}")
    number, name, _, file_name, site, replacement, description = entries[0]

    rtl = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)

    # Same rule as the runner: the anchor once in the file, the text once in it
    source = (rtl / file_name).read_text()
    text, _, anchor = site.partition(" @ ")
    anchor = anchor or text
    found = source.count(anchor)
    if found != 1 or anchor.count(text) != 1:
        sys.exit(f"expected text found {found} times in {file_name}: {site}")
    start = source.index(anchor) + anchor.index(text)
    (out / file_name).write_text(source[:start] + f"({replacement})" + source[start + len(text):])
    print(f"{number}|{name}|{file_name}|{description}")


if __name__ == "__main__":
    main()

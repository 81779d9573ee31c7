#!/usr/bin/env python3
"""Writes a copy of a netlist in which the most significant bit of one macro pin's bus is tied to 0."""

import argparse
import pathlib
import re
import sys


def tie(text, instance, pin):
    starts = [match.end() for match in re.finditer(r"\\?" + re.escape(instance) + r"\s*\(", text)]
    if len(starts) != 1:
        raise ValueError(f"instance {instance} found {len(starts)} times")
    end = text.find(");", starts[0])
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*\{\s*([^,}]+?)\s*,", re.S)
    match = connection.search(text, starts[0], end)
    if not match:
        raise ValueError(f"no concatenation on pin {pin} of {instance}")
    return text[:match.start(1)] + "1'b0" + text[match.end(1):], match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--instance", required=True, help="instance name, without the escaping backslash")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        text, net = tie(args.netlist.read_text(), args.instance, args.pin)
    except (OSError, ValueError) as error:
        print(f"TIE FAIL {args.netlist}: {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"TIE {args.instance} {args.pin} bit {net} tied to 0 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

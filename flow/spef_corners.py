#!/usr/bin/env python3
"""Writes a layout's SPEF at the slow (max RC) and fast (min RC) corners.

The extraction rules of the kit give nominal parasitics. The sign-off's
corners lie 12% above and below them in capacitance, ground and coupling
alike, with the resistance unchanged, so each corner's file is the nominal
one with every capacitance scaled and the header left as it is.
"""
import argparse
import re
import sys

SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def scale_line(line, factor, section):
    if line.startswith("*D_NET "):
        head, value = line.rsplit(" ", 1)
        return f"{head} {float(value) * factor:.6g}\n", section
    if line.startswith("*CAP"):
        return line, "cap"
    if line.startswith("*"):
        return line, None
    if section == "cap":
        fields = line.split()
        if len(fields) not in (3, 4) or not re.fullmatch(NUMBER, fields[-1]):
            raise ValueError(f"unreadable capacitance line: {line.strip()}")
        fields[-1] = f"{float(fields[-1]) * factor:.6g}"
        return " ".join(fields) + "\n", section
    return line, section


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="nominal SPEF")
    parser.add_argument("--out", required=True, help="output prefix, CORNER.spef is appended")
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()
    if not any(line.startswith("*C_UNIT 1 PF") for line in lines[:40]):
        sys.exit(f"spef_corners: {args.spef} has no '*C_UNIT 1 PF' header")
    nets = sum(1 for line in lines if line.startswith("*D_NET "))
    if nets == 0:
        sys.exit(f"spef_corners: {args.spef} has no nets")

    for corner, factor in SCALES.items():
        section = None
        caps = 0
        path = f"{args.out}_{corner}.spef"
        with open(path, "w") as out:
            for line in lines:
                try:
                    line, section = scale_line(line, factor, section)
                except ValueError as error:
                    sys.exit(f"spef_corners: {args.spef}: {error}")
                if section == "cap" and not line.startswith("*"):
                    caps += 1
                out.write(line)
        print(f"spef_corners: {path}, {nets} nets, {caps} capacitances scaled by {factor}")


if __name__ == "__main__":
    main()

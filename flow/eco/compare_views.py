#!/usr/bin/env python3
"""Differences between two releases' hand-off views of the top, as reST."""

import argparse
import pathlib
import re
import sys


def lef_pins(path):
    text = path.read_text()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise SystemExit(f"compare_views: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        pins[name] = " ".join(body.split())
    if not pins:
        raise SystemExit(f"compare_views: no pins in {path}")
    return size.groups(), pins


def blocks(text, keyword):
    """Yields (argument, body) of each 'keyword (argument) { ... }' at any depth."""
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"compare_views: unbalanced braces after {keyword} ({match.group(1)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def liberty_arcs(path):
    text = path.read_text()
    arcs = {}
    capacitances = {}
    for pin, body in blocks(text, r"\bpin"):
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
        if capacitance:
            capacitances[pin] = float(capacitance.group(1))
        for _, timing in blocks(body, r"\btiming"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            key = (pin, related.group(1).strip() if related else "-", kind.group(1).strip() if kind else "combinational")
            values = [float(value) for table in re.findall(r"values\s*\(([^)]*)\)", timing)
                      for value in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", table)]
            arcs.setdefault(key, []).extend(values)
    if not arcs:
        raise SystemExit(f"compare_views: no timing arcs in {path}")
    return arcs, capacitances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=pathlib.Path, help="older hand-off folder")
    parser.add_argument("--new", required=True, type=pathlib.Path, help="newer hand-off folder")
    parser.add_argument("--level", default="drz_top")
    args = parser.parse_args()

    old_size, old_pins = lef_pins(args.old / f"{args.level}.lef")
    new_size, new_pins = lef_pins(args.new / f"{args.level}.lef")
    changed_pins = sorted(name for name in old_pins.keys() | new_pins.keys()
                          if old_pins.get(name) != new_pins.get(name))
    print(f"Pins: {len(old_pins)} and {len(new_pins)}, size {' x '.join(old_size)} and "
          f"{' x '.join(new_size)} um, {len(changed_pins)} pins differ"
          + (f" ({', '.join(changed_pins[:8])})" if changed_pins else ""))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Corner\n     - Arcs\n     - Arcs in one only\n     - Largest change (ns or pF)\n     - Where")
    for corner in ("slow", "typ", "fast"):
        old_arcs, old_caps = liberty_arcs(args.old / f"{args.level}_{corner}.lib")
        new_arcs, new_caps = liberty_arcs(args.new / f"{args.level}_{corner}.lib")
        only = len(old_arcs.keys() ^ new_arcs.keys())
        largest = 0.0
        where = "-"
        for key in old_arcs.keys() & new_arcs.keys():
            old_values, new_values = old_arcs[key], new_arcs[key]
            if len(old_values) != len(new_values):
                raise SystemExit(f"compare_views: tables of {key} differ in size at {corner}")
            for old_value, new_value in zip(old_values, new_values):
                if abs(new_value - old_value) > largest:
                    largest = abs(new_value - old_value)
                    where = f"{key[0]} from {key[1]} ({key[2]})"
        for pin in old_caps.keys() & new_caps.keys():
            if abs(new_caps[pin] - old_caps[pin]) > largest:
                largest = abs(new_caps[pin] - old_caps[pin])
                where = f"{pin} capacitance"
        print(f"   * - {corner}\n     - {len(new_arcs)}\n     - {only}\n     - {largest:.4f}\n     - {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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


def pin_shapes(body):
    """Direction, use and the sorted shapes of one pin, without its antenna figures."""
    direction = re.search(r"\bDIRECTION (\S+) ;", body)
    use = re.search(r"\bUSE (\S+) ;", body)
    shapes = []
    layer = None
    ports = body[body.find("PORT"):] if "PORT" in body else ""
    for keyword, words in re.findall(r"\b(LAYER|RECT|POLYGON)\s+([^;]*);", ports):
        if keyword == "LAYER":
            layer = words.split()[0]
        else:
            shapes.append((layer, keyword, tuple(round(float(word), 3) for word in words.split())))
    return (direction.group(1) if direction else "-", use.group(1) if use else "-", tuple(sorted(shapes)))


def lef_obstructions(path):
    found = re.search(r"\n  OBS\n(.*?)\n  END(?=\n)", path.read_text(), re.S)
    return " ".join(found.group(1).split()) if found else ""


def check_pins(old_path, new_path):
    """Prints the outline and pin shapes of two abstracts compared, and counts what differs."""
    old_size, old_pins = lef_pins(old_path)
    new_size, new_pins = lef_pins(new_path)
    old_shapes = {name: pin_shapes(body) for name, body in old_pins.items()}
    new_shapes = {name: pin_shapes(body) for name, body in new_pins.items()}
    missing = sorted(old_pins.keys() - new_pins.keys())
    added = sorted(new_pins.keys() - old_pins.keys())
    moved = sorted(name for name in old_pins.keys() & new_pins.keys() if old_shapes[name] != new_shapes[name])
    antenna = sorted(name for name in old_pins.keys() & new_pins.keys()
                     if old_shapes[name] == new_shapes[name] and old_pins[name] != new_pins[name])
    shape_count = sum(len(shapes[2]) for shapes in new_shapes.values())
    print(f"Outline: {' x '.join(old_size)} and {' x '.join(new_size)} um, "
          + ("the same" if old_size == new_size else "DIFFERENT"))
    print()
    print(f"Pins: {len(old_pins)} and {len(new_pins)}, {shape_count} shapes, "
          f"{len(missing)} missing, {len(added)} added, {len(moved)} with other direction, use or shapes"
          + (f" ({', '.join((missing + added + moved)[:8])})" if missing or added or moved else ""))
    print()
    print(f"Antenna figures: {len(antenna)} pins with the same shapes have other figures")
    print()
    print("Obstructions: " + ("the same" if lef_obstructions(old_path) == lef_obstructions(new_path) else "different"))
    print()
    return (old_size != new_size) + len(missing) + len(added) + len(moved)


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


def numbers(text):
    return [float(value) for value in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", text)]


def liberty_tables(path):
    """Every table of every timing arc, with its indices, keyed by arc, table and order."""
    text = path.read_text()
    templates = {}
    for name, body in blocks(text, r"\blu_table_template"):
        templates[name] = [numbers(index) for index in re.findall(r"index_\d\s*\(([^)]*)\)", body)]
    tables = {}
    for pin, body in blocks(text, r"\bpin"):
        for _, timing in blocks(body, r"\btiming"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            arc = (pin, related.group(1).strip() if related else "-", kind.group(1).strip() if kind else "combinational")
            for table, template, body_text in re.findall(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", timing, re.S):
                indices = [numbers(index) for index in re.findall(r"index_\d\s*\(([^)]*)\)", body_text)]
                indices = indices or templates.get(template, [])
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body_text.split("values", 1)[-1])]
                order = 0
                while arc + (table, order) in tables:
                    order += 1
                tables[arc + (table, order)] = (indices, rows)
    if not tables:
        raise SystemExit(f"compare_views: no timing tables in {path}")
    return tables


def interpolate(points, values, at):
    if len(points) < 2:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (at - low) / (high - low) if high != low else 0.0
            return values[index] + share * (values[index + 1] - values[index])


def table_points(indices, rows):
    """Yields (first index, second index, value) of every entry of a table."""
    if len(indices) >= 2:
        for first, row in zip(indices[0], rows):
            for second, value in zip(indices[1], row):
                yield first, second, value
    elif len(indices) == 1:
        for first, value in zip(indices[0], rows[0]):
            yield first, 0.0, value
    else:
        yield 0.0, 0.0, rows[0][0]


def lookup(indices, rows, first, second):
    """A table's value at one point, linear between its indices."""
    if len(indices) >= 2:
        column = [interpolate(indices[1], row, second) for row in rows]
        return interpolate(indices[0], column, first)
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], first)
    return rows[0][0]


def print_table_changes(args):
    """Arc counts and the largest change of any table at each corner, each new table read at the old one's indices."""
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    by_kind = {}
    print("   * - Corner\n     - Arcs, old and new\n     - Arcs in one only\n     - Largest change (ns)\n     - Where")
    for corner in ("slow", "typ", "fast"):
        old_arcs, _ = liberty_arcs(args.old / f"{args.level}_{corner}.lib")
        new_arcs, _ = liberty_arcs(args.new / f"{args.level}_{corner}.lib")
        old_tables = liberty_tables(args.old / f"{args.level}_{corner}.lib")
        new_tables = liberty_tables(args.new / f"{args.level}_{corner}.lib")
        only = len(old_arcs.keys() ^ new_arcs.keys())
        largest = 0.0
        where = "-"
        for key in old_tables.keys() & new_tables.keys():
            new_indices, new_rows = new_tables[key]
            for first, second, old_value in table_points(*old_tables[key]):
                change = abs(lookup(new_indices, new_rows, first, second) - old_value)
                by_kind.setdefault(key[2], {})
                by_kind[key[2]][corner] = max(by_kind[key[2]].get(corner, 0.0), change)
                if change > max(largest, 1e-6):
                    largest = change
                    where = f"{key[0]} from {key[1]} ({key[2]}, {key[3]})"
        print(f"   * - {corner}\n     - {len(old_arcs)} and {len(new_arcs)}\n     - {only}\n"
              f"     - {largest:.4f}\n     - {where}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Arc type\n     - Largest change at slow (ns)\n     - Typical\n     - Fast")
    for kind in sorted(by_kind):
        changes = "".join(f"\n     - {by_kind[kind].get(corner, 0.0):.4f}" for corner in ("slow", "typ", "fast"))
        print(f"   * - {kind}{changes}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=pathlib.Path, help="older hand-off folder")
    parser.add_argument("--new", required=True, type=pathlib.Path, help="newer hand-off folder")
    parser.add_argument("--level", default="drz_top")
    parser.add_argument("--check-pins", action="store_true",
                        help="compare pins by shape, apart from antenna figures, and fail on any pin or outline change")
    args = parser.parse_args()

    if args.check_pins:
        differ = check_pins(args.old / f"{args.level}.lef", args.new / f"{args.level}.lef")
        print_table_changes(args)
        print()
        if differ:
            print(f"COMPARE FAIL {args.level}: {differ} differences in the outline or pins")
            return 1
        print(f"COMPARE PASS {args.level}: outline and pins the same")
        return 0

    old_size, old_pins = lef_pins(args.old / f"{args.level}.lef")
    new_size, new_pins = lef_pins(args.new / f"{args.level}.lef")
    changed_pins = sorted(name for name in old_pins.keys() | new_pins.keys()
                          if old_pins.get(name) != new_pins.get(name))
    print(f"Pins: {len(old_pins)} and {len(new_pins)}, size {' x '.join(old_size)} and "
          f"{' x '.join(new_size)} um, {len(changed_pins)} pins differ"
          + (f" ({', '.join(changed_pins[:8])})" if changed_pins else ""))
    print()
    print_models(args)
    return 0


def print_models(args):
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


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare cells of routed levels by group and by kind, free or used, as reST tables."""

import argparse
import collections
import re
import sys

SPARE_KINDS = ("nand2", "nand4", "nor2", "nor4", "aoi21", "oai21", "inv", "buf", "mux2", "xor2",
               "flop_reset", "flop_free")
SPARE_NAME = re.compile(r"^spare_(?P<unit>[a-z_]+?\d*)_(?P<number>\d+)_(?P<kind>[a-z0-9_]+)$")
TIE_KIND = re.compile(r"^tie_(hi|lo_\d+)$")


def output_pins(lef_paths):
    """Output pins of every macro of the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if re.search(r"\bDIRECTION OUTPUT\b", pin_body):
                    outputs[macro].add(pin)
    return outputs


def sections(path, *names):
    """The statements of the named DEF sections, each as one string."""
    found = {name: [] for name in names}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) >= 2 and words[-1] == ";":
                    current = words[0]
                elif words[0] == "UNITS":
                    found["UNITS"] = int(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name in names:
        if not found[name]:
            sys.exit(f"spare_table: no {name} in {path}")
    if "UNITS" not in found:
        sys.exit(f"spare_table: no UNITS in {path}")
    return found


def level_spares(path, outputs):
    found = sections(path, "COMPONENTS", "NETS")
    microns = found["UNITS"]

    spares = {}
    for statement in found["COMPONENTS"]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"spare_table: unparsed component in {path}: {statement[:120]}")
        name, master = words[1], words[2]
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            sys.exit(f"spare_table: unparsed spare name {name} in {path}")
        kind = match.group("kind")
        if TIE_KIND.match(kind):
            continue
        if kind not in SPARE_KINDS:
            sys.exit(f"spare_table: spare {name} of unknown kind {kind} in {path}")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            sys.exit(f"spare_table: spare {name} is not placed in {path}")
        if master not in outputs:
            sys.exit(f"spare_table: no output pin of {master} in the LEF files")
        spares[name] = {
            "group": f"{match.group('unit')}_{match.group('number')}",
            "kind": kind,
            "master": master,
            "x": int(place.group(1)) / microns,
            "y": int(place.group(2)) / microns,
            "used": False,
        }
    if not spares:
        sys.exit(f"spare_table: no spare cells in {path}")

    # A spare is used when its output pin is on a net with any other pin
    for statement in found["NETS"]:
        head = statement.split(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        for instance, pin in pins:
            if instance in spares and pin in outputs[spares[instance]["master"]] and len(pins) > 1:
                spares[instance]["used"] = True
    return spares


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level's name and final DEF, given once for each level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    args = parser.parse_args()
    outputs = output_pins(args.lef)
    levels = [(name, level_spares(path, outputs)) for name, path in args.level]

    # By group
    rows = []
    for level, spares in levels:
        groups = collections.defaultdict(list)
        for name, spare in spares.items():
            groups[spare["group"]].append(spare)
        for group, members in sorted(groups.items()):
            used = sorted(spare["kind"] for spare in members if spare["used"])
            x = sum(spare["x"] for spare in members) / len(members)
            y = sum(spare["y"] for spare in members) / len(members)
            rows.append((level, group, f"{x:.1f}, {y:.1f}", len(members) - len(used), len(used),
                         ", ".join(used) or "-"))
    print("Spare cells by group (the location is the mean of the group's cell origins, in um)")
    print()
    print(simple_table(("Level", "Group", "Location", "Free", "Used", "Used kinds"), rows))
    print()

    # By kind
    rows = []
    for kind in SPARE_KINDS:
        row = [kind]
        masters = set()
        for level, spares in levels:
            members = [spare for spare in spares.values() if spare["kind"] == kind]
            masters.update(spare["master"] for spare in members)
            row.append(f"{sum(not spare['used'] for spare in members)} of {len(members)}")
        rows.append((kind, ", ".join(sorted(masters)), *row[1:]))
    totals = ["All", ""]
    for level, spares in levels:
        totals.append(f"{sum(not spare['used'] for spare in spares.values())} of {len(spares)}")
    rows.append(tuple(totals))
    print("Free spare cells by kind")
    print()
    print(simple_table(("Kind", "Cell", *(f"{level} free" for level, _ in levels)), rows))
    print()
    for level, spares in levels:
        used = sum(spare["used"] for spare in spares.values())
        print(f"SPARES {level}: {len(spares)} spare cells in "
              f"{len({spare['group'] for spare in spares.values()})} groups, {used} used, {len(spares) - used} free")
    return 0


if __name__ == "__main__":
    sys.exit(main())

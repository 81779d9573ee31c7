#!/usr/bin/env python3
"""Placed cells of one level by unit, read from its final DEF, as an RST table."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict, deque

# Units by instance path, first match wins. Synthesis keeps the path of every
# register and instantiated cell.
UNITS = {
    "drz_top": [
        ("Stream input register", r"u_stream_in\.input_data\["),
        ("Distribution registers", r"u_stream_in\.g_band\[\d\]\."),
        ("Core reset synchronizer", r"u_reset_sync\."),
        ("Sequencer", r"u_sequencer\."),
        ("Register file", r"u_regs\."),
        ("Ring node", r"u_ring_node\."),
        ("Output registers", r"u_out\."),
    ],
    "drz_band": [
        ("Input and op registers",
         r"(data|pixel_valid|first_column|first_row|header_valid|header_index|drain_valid"
         r"|drain_emit|drain_address|op_pixel_valid|op_drain_valid|op_drain_emit|op_sample)[\[$]"),
        ("Reset synchronizer", r"u_reset_sync\."),
        ("Coordinate generator", r"u_coord_gen\."),
        ("Overlap unit (split, clip, axis weights, delays)", r"u_overlap\.(?!g_corner\[\d\]\.(area|weight)\[|cell_value\[)"),
        ("Area products", r"u_overlap\.g_corner\[\d\]\.area\["),
        ("Cell weight products", r"u_overlap\.g_corner\[\d\]\.weight\["),
        ("Cell value products", r"u_overlap\.cell_value\["),
        ("Crossbar", r"u_crossbar\."),
        ("Bank accumulators", r"g_bank\[\d\]\.u_bank_acc\."),
        ("Normalizers", r"g_bank\[\d\]\.u_normalizer\."),
        ("Drain control and overflow", r"(emit_stage\[|out_overflow\$|u_drain_clock_gate\.)"),
    ],
}

# Cells that the layout flow adds, by the names that it gives them
CLOCK_TREE = "Clock tree"
PORT_BUFFERS = "Port buffers"
REPAIR_BUFFERS = "Repair buffers (placement, timing)"
HOLD_BUFFERS = "Hold buffers"
ANTENNA_DIODES = "Antenna diodes"
TIE_CELLS = "Tie cells"
UNLOADED = "Unloaded buffers and ties"
SPARES = "Spare cells, free, and their ties"
SPARES_USED = "Spare cells in use"

FLOW_NAMES = [
    (CLOCK_TREE, r"clk(buf|load|inv)_"),
    (PORT_BUFFERS, r"(input|output)\d+$"),
    (REPAIR_BUFFERS, r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)\d+$"),
    (HOLD_BUFFERS, r"hold\d+$"),
]
FLOW_ROWS = [CLOCK_TREE, PORT_BUFFERS, REPAIR_BUFFERS, HOLD_BUFFERS, ANTENNA_DIODES, TIE_CELLS, UNLOADED,
             SPARES, SPARES_USED]

# Spare cells and their ties, which serve later changes and are counted
# apart from the function's cells
SPARE_NAMES = r"spare_"

# Logic whose name says nothing of its unit: synthesized gates, and gates
# that timing repair rebuilt. Each goes to the unit that its fan-out reaches.
TRACED_NAMES = r"(_\d+_|remap\d+)$"

# Cells that a trace passes through
PASSING = (PORT_BUFFERS, REPAIR_BUFFERS, HOLD_BUFFERS, SPARES_USED)

# The scan chain joins registers of different units, so a trace ignores it
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"cell_counts: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def read_lefs(paths):
    """Class, area and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "area": 0.0, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        fail(f"{path} names no design")

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", body, re.M):
        components[match.group(1)] = match.group(2)
    if not components or len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")

    _, body = section(text, "NETS", path)
    nets = []
    for statement in body.split(";"):
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0]
        if not head.lstrip().startswith("-"):
            continue
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return design.group(1), components, nets


def classify(name, master, macro, units):
    """The row of a cell, or a reason to leave it out of the count."""
    kind = macro["class"]
    signals = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
        return "excluded", "macro"
    if not signals:
        return "excluded", "fill"
    if re.match(SPARE_NAMES, name):
        return "flow", SPARES
    if kind == "CORE ANTENNACELL":
        return "flow", ANTENNA_DIODES
    if all(data["direction"] == "OUTPUT" for data in signals.values()):
        return "flow", TIE_CELLS
    plain = name.replace("\\", "")
    for unit, pattern in units:
        if re.match(pattern, plain):
            return "unit", unit
    for row, pattern in FLOW_NAMES:
        if re.match(pattern, plain):
            return "flow", row
    if re.match(TRACED_NAMES, plain):
        return "traced", None
    return "unknown", None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="sign-off report.json whose placed cells and cell area must agree")
    parser.add_argument("--assignments", help="file for the row of every counted instance, tab-separated")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design, components, nets = read_def(args.def_path)
    if design not in UNITS:
        fail(f"no units are defined for design {design}")
    units = UNITS[design]

    missing = sorted({master for master in components.values() if master not in macros})
    if missing:
        fail(f"no LEF view of {', '.join(missing)}")

    # Rows by name and cell kind
    row_of = {}
    excluded = defaultdict(int)
    blocks = {}
    traced = []
    unknown = []
    for name, master in components.items():
        kind, row = classify(name, master, macros[master], units)
        if kind == "excluded":
            excluded[row] += 1
            if row == "macro":
                blocks[name] = next((unit for unit, pattern in units if re.match(pattern, name.replace("\\", ""))), None)
        elif kind == "traced":
            traced.append(name)
        elif kind == "unknown":
            unknown.append(name)
        else:
            row_of[name] = row
    if unknown:
        shown = ", ".join(name.replace("\\", "") for name in unknown[:10])
        fail(f"no unit for {len(unknown)} of the instances: {shown}")

    # Connectivity without supply pins. Traces skip the scan pins, and an
    # antenna diode is no load.
    drivers = defaultdict(list)
    loads = defaultdict(list)
    any_loads = defaultdict(set)
    drives_port = set()
    for connections in nets:
        sources = []
        sinks = []
        scan_sinks = []
        port = False
        for instance, pin in connections:
            if instance == "PIN":
                port = True
                continue
            data = macros[components[instance]]["pins"].get(pin)
            if data is None:
                fail(f"{instance} has no pin {pin} in the LEF of {components[instance]}")
            if data["use"] in ("POWER", "GROUND"):
                continue
            if data["direction"] == "OUTPUT":
                sources.append(instance)
            elif row_of.get(instance) == ANTENNA_DIODES:
                continue
            elif pin in SCAN_PINS:
                scan_sinks.append(instance)
            else:
                sinks.append(instance)
        for source in sources:
            loads[source].extend(sinks)
            any_loads[source].update(sinks + scan_sinks)
            if port:
                drives_port.add(source)
        for sink in sinks:
            drivers[sink].extend(sources)

    # Gates, buffers and ties whose outputs reach no load, directly or
    # through other such cells
    traced_set = set(traced)
    candidates = {name for name in components
                  if name in traced_set or row_of.get(name) in (PORT_BUFFERS, REPAIR_BUFFERS, HOLD_BUFFERS, TIE_CELLS)}
    unloaded = set()
    changed = True
    while changed:
        changed = False
        for name in candidates - unloaded:
            if name not in drives_port and any_loads[name] <= unloaded:
                unloaded.add(name)
                changed = True
    reason = {}
    for name in unloaded:
        row_of[name] = UNLOADED
        reason[name] = "no load"
    traced = [name for name in traced if name not in unloaded]
    traced_set -= unloaded

    # A spare that a change has wired drives the design's logic, or a spare
    # that does; a tie that holds only free spares stays free
    spare_cells = {name for name, row in row_of.items() if row == SPARES}
    used = {name for name in spare_cells if any(load not in spare_cells for load in loads[name])}
    changed = True
    while changed:
        changed = False
        for name in spare_cells - used:
            if any(load in used for load in loads[name]):
                used.add(name)
                changed = True
    for name in used:
        row_of[name] = SPARES_USED

    # A trace ends at a register, clock gate or memory of a unit
    unit_names = {unit for unit, _ in units}

    def unit_at(name):
        if name in blocks:
            return blocks[name]
        row = row_of.get(name)
        return row if row in unit_names else None

    def reach(start, edges):
        found = set()
        seen = {start}
        queue = deque([start])
        while queue:
            for neighbour in edges[queue.popleft()]:
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                if neighbour in traced_set or row_of.get(neighbour) in PASSING:
                    queue.append(neighbour)
                elif unit_at(neighbour):
                    found.add(unit_at(neighbour))
        return found

    # Traced logic: the one unit that its fan-out reaches, else the one unit
    # that its fan-in comes from
    by_fanout = 0
    by_fanin = 0
    unresolved = []
    for name in traced:
        fanout = reach(name, loads)
        if len(fanout) == 1:
            row_of[name] = fanout.pop()
            reason[name] = "fan-out"
            by_fanout += 1
            continue
        fanin = reach(name, drivers)
        if len(fanin) == 1:
            row_of[name] = fanin.pop()
            reason[name] = "fan-in"
            by_fanin += 1
            continue
        unresolved.append((name, fanout, fanin))
    if unresolved:
        for name, fanout, fanin in unresolved[:10]:
            print(f"cell_counts: {name.replace(chr(92), '')} reaches {sorted(fanout) or 'no unit'}"
                  f" and is fed by {sorted(fanin) or 'no unit'}", file=sys.stderr)
        fail(f"no single unit for {len(unresolved)} of the gates")

    # Counts
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    for name, row in row_of.items():
        macro = macros[components[name]]
        pins = macro["pins"]
        cells[row] += 1
        area[row] += macro["area"]
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins):
            flops[row] += 1
    total = sum(cells.values())
    total_area = sum(area.values())
    if total == 0:
        fail(f"{args.def_path} has no placed cell")

    if args.report:
        try:
            figures = json.loads(read_text(args.report))["figures"]
            placed = int(figures["placed_cells"])
            cell_area = float(figures["cell_area_um2"])
        except (ValueError, KeyError) as error:
            fail(f"{args.report} gives no placed cells or cell area ({error})")
        if placed != total or abs(cell_area - total_area) > 0.01:
            fail(f"counted {total} cells of {total_area:.2f} um2, the sign-off {placed} of {cell_area:.2f} um2")

    if args.assignments:
        with open(args.assignments, "w") as listing:
            for name in sorted(row_of):
                print(name.replace("\\", ""), components[name], row_of[name], reason.get(name, "name"),
                      sep="\t", file=listing)

    # Table
    rows = [unit for unit, _ in units] + FLOW_ROWS
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 46 18 18 18")
    print()
    for values in [("Unit", "Cells", "Flops", "Area (um2)")] + [
            (row, f"{cells[row]:,}", f"{flops[row]:,}", f"{area[row]:,.0f}") for row in rows] + [
            ("Total", f"{total:,}", f"{sum(flops.values()):,}", f"{total_area:,.0f}")]:
        print(f"   * - {values[0]}")
        for value in values[1:]:
            print(f"     - {value}")

    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    print(f"cell_counts: {design} {args.def_path} sha256 {digest}", file=sys.stderr)
    print(f"cell_counts: {total} cells, {total_area:.2f} um2; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())), file=sys.stderr)
    print(f"cell_counts: {len(traced)} unnamed gates, {by_fanout} by fan-out, {by_fanin} by fan-in", file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Power grid checks across both levels: summed static IR drop and DC current density

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


# Summed IR drop

def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if "ir" in report.get("not_run", []):
        raise CheckError(f"{path}: the ir check was not run")
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise CheckError(f"{path} has no ir check")
    return report


def level_drops(report, path, rails):
    ir = report["checks"]["ir"]
    figures = {name: entry.get("value") if isinstance(entry, dict) else entry
               for name, entry in ir.get("figures", {}).items()}
    figures.update({name: value for name, value in report.get("figures", {}).items()
                    if name.startswith("ir_drop")})
    worst = figures.get("ir_drop_pct")

    drops = {}
    for rail in rails:
        value = None
        source = None
        rounding = 0.0

        # A figure of the rail's own, such as ir_drop_VDD_pct
        for name, figure in figures.items():
            if re.fullmatch(rf"ir_drop_{re.escape(rail)}_pct", name, re.IGNORECASE):
                value, source = float(figure), f"figure {name}"

        # Else the item that names the rail, with its drop in percent
        if value is None:
            for item in ir.get("items", []):
                name = str(item.get("name", ""))
                if rail not in re.split(r"[/:. ]", name):
                    continue
                text = str(item.get("text", ""))
                match = re.search(r"(-?\d+(?:\.\d+)?(?:[eE]-?\d+)?)\s*%", text)
                if not match:
                    raise CheckError(f"{path}: no drop in percent in ir item {name}: '{text}'")
                value, source = float(match.group(1)), f"item {name}: '{text}'"
                digits = match.group(1).split(".")[1] if "." in match.group(1) else ""
                if "e" not in digits.lower():
                    rounding = 0.5 * 10 ** -len(digits)
                break

        # Else the level's worst rail, which bounds every rail
        if value is None:
            if worst is None:
                raise CheckError(f"{path}: no ir_drop_pct and no figure for {rail}")
            value, source = float(worst), "ir_drop_pct, the level's worst rail"

        # An item's text is rounded to the digits it prints
        if worst is not None and value > float(worst) + rounding + 1e-9:
            raise CheckError(f"{path}: {rail} reads {value}% above the level's ir_drop_pct {worst}%")
        if not math.isfinite(value) or value < 0:
            raise CheckError(f"{path}: {rail} drop {value} is not a percentage")
        drops[rail] = (value, source)
    return drops


def describe_run(report, path):
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    layout = [f"{name} {digest[:12]}" for name, digest in report.get("inputs", {}).items()
              if name.endswith((".def", ".odb", ".gds"))]
    return (f"{report.get('name', '?')} (verdict {report.get('verdict', '?')}, ir "
            f"{report['checks']['ir'].get('status', '?')}, written {stamp} UTC; "
            f"{', '.join(layout) or 'no layout input listed'})")


def ir_sum(args):
    levels = [("partition", args.partition), ("top", args.top)]
    reports = {}
    for level, path in levels:
        reports[level] = read_report(path)
        print(f"{level}: {path}: {describe_run(reports[level], path)}")

    drops = {level: level_drops(reports[level], path, args.rails) for level, path in levels}
    failed = False
    print(f"{'rail':6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in args.rails:
        partition = drops["partition"][rail][0]
        top = drops["top"][rail][0]
        total = partition + top
        over = total > args.limit
        failed |= over
        print(f"{rail:6} {partition:12.3f} {top:8.3f} {total:8.3f} {args.limit:8.3f}"
              f"{'  over' if over else ''}")
    for level, _ in levels:
        for rail in args.rails:
            print(f"  {level} {rail} from {drops[level][rail][1]}")
    return 1 if failed else 0


# Technology LEF

def lef_tokens(path):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path, layers=None, vias=None, macros=None):
    """Layers with their order, type and DCCURRENTDENSITY AVERAGE; fixed vias; macros' pins."""
    layers = {} if layers is None else layers
    vias = {} if vias is None else vias
    macros = {} if macros is None else macros
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end] or [";"]
        position = end + 1
        return words

    def skip_to_end(name):
        nonlocal position
        while position < len(tokens) - 1:
            if tokens[position] == "END" and tokens[position + 1] == name:
                position += 2
                return
            position += 1
        raise CheckError(f"{path}: no END {name}")

    def block(name):
        """Statements of a block up to END name, with nested blocks left to the caller."""
        nonlocal position
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: no END {name}")
            if tokens[position] == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
                position += 2
                return
            yield tokens[position]

    # The kit's LEF writes some keywords in mixed case (Via, ViaRULE)
    while position < len(tokens):
        word = tokens[position].upper()
        if word == "END":
            break
        if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            position += 1
            skip_to_end("ENDEXT" if word == "BEGINEXT" else word)
        elif word in ("SITE", "VIARULE", "NONDEFAULTRULE", "ARRAY"):
            skip_to_end(tokens[position + 1])
        elif word == "LAYER":
            name = tokens[position + 1]
            position += 2
            layer = layers.setdefault(name, {"order": len(layers), "type": None,
                                             "density": None, "table": False})
            for _ in block(name):
                words = statement()
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) == 3 and words[1] == "AVERAGE":
                        layer["density"] = float(words[2])
                    else:
                        layer["table"] = True
        elif word == "VIA":
            name = tokens[position + 1]
            position += 2
            if tokens[position] == "DEFAULT":
                position += 1
            via = vias[name] = {"rects": defaultdict(list)}
            current = None
            for _ in block(name):
                words = statement()
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT" and current:
                    numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                    via["rects"][current].append(tuple(float(value) for value in numbers))
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = macros[name] = {"size": (0.0, 0.0), "origin": (0.0, 0.0),
                                    "pins": defaultdict(lambda: defaultdict(list))}
            for word in block(name):
                if word == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    current = None
                    for word in block(pin):
                        if word == "PORT":
                            position += 1
                        elif word == "END":
                            position += 1
                        else:
                            words = statement()
                            if words[0] == "LAYER":
                                current = words[1]
                            elif words[0] == "RECT" and current:
                                numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                                macro["pins"][pin][current].append(tuple(float(value) for value in numbers))
                elif word == "OBS":
                    position += 1
                    while tokens[position] != "END":
                        statement()
                    position += 1
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
        else:
            statement()
    return layers, vias, macros


def compare_densities(platform, kit):
    differences = []
    for name in sorted(set(platform) | set(kit), key=lambda item: platform.get(item, kit.get(item))["order"]):
        here = platform.get(name, {}).get("density")
        there = kit.get(name, {}).get("density")
        if here != there:
            differences.append(f"{name}: flow platform {here}, kit {there}")
    return differences


# DEF geometry of the supply nets

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, size, at, orient):
    transform = ORIENT[orient]
    corners = [transform(x, y) for x, y in ((0, 0), (size[0], size[1]))]
    shift_x = at[0] - min(x for x, _ in corners)
    shift_y = at[1] - min(y for _, y in corners)
    points = [transform(x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_tokens(lines):
    for line in lines:
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            yield token


def read_def(path, nets, layers, tech_vias, macros):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    scale = None
    sections = defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            word = stripped.split(" ", 1)[0] if stripped else ""
            if current is None and word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                current = word
                continue
            if current and stripped.startswith(f"END {current}"):
                current = None
                continue
            if current:
                sections[current].append(line)
    if scale is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")

    def um(value):
        return float(value) / scale

    cut_layers = {name for name, layer in layers.items() if layer["type"] == "CUT"}

    # Vias: cut layer, number of cuts and extent around the origin
    vias = {}
    for name, via in tech_vias.items():
        cuts = [layer for layer in via["rects"] if layer in cut_layers]
        if len(cuts) != 1:
            continue
        rects = [rect for rects in via["rects"].values() for rect in rects]
        vias[name] = {"cut": cuts[0], "cuts": len(via["rects"][cuts[0]]),
                      "box": (min(r[0] for r in rects), min(r[1] for r in rects),
                              max(r[2] for r in rects), max(r[3] for r in rects)),
                      "metal": {layer: rects for layer, rects in via["rects"].items()
                                if layer != cuts[0]}}
    for statement in " ".join(sections["VIAS"]).split(";"):
        tokens = list(def_tokens([statement]))
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        fields = defaultdict(list)
        key = None
        for token in tokens[2:]:
            if token == "+":
                key = None
            elif key is None:
                key = token
                fields[key].append([])
            else:
                fields[key][-1].append(token)
        if "ROWCOL" in fields or "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            size_x, size_y = (um(value) for value in fields["CUTSIZE"][0])
            space_x, space_y = (um(value) for value in fields["CUTSPACING"][0])
            enclosure = [um(value) for value in fields["ENCLOSURE"][0]]
            offset = [um(value) for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            origin = [um(value) for value in fields.get("ORIGIN", [["0", "0"]])[0]]
            half_x = (columns * size_x + (columns - 1) * space_x) / 2
            half_y = (rows * size_y + (rows - 1) * space_y) / 2
            metal = {}
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                metal[layer] = [(origin[0] + offset_x - half_x - enclose_x,
                                 origin[1] + offset_y - half_y - enclose_y,
                                 origin[0] + offset_x + half_x + enclose_x,
                                 origin[1] + offset_y + half_y + enclose_y)]
            rects = [rect for rects in metal.values() for rect in rects]
            vias[name] = {"cut": cut, "cuts": rows * columns,
                          "box": (min(r[0] for r in rects), min(r[1] for r in rects),
                                  max(r[2] for r in rects), max(r[3] for r in rects)),
                          "metal": metal}
        elif "RECT" in fields:
            rects = defaultdict(list)
            for entry in fields["RECT"]:
                numbers = [token for token in entry if token not in ("(", ")")]
                layer = numbers[0]
                if layer == "MASK":
                    layer = numbers[2]
                    numbers = numbers[2:]
                rects[layer].append(tuple(um(value) for value in numbers[1:5]))
            cuts = [layer for layer in rects if layer in cut_layers]
            if len(cuts) != 1:
                raise CheckError(f"{path}: via {name} has {len(cuts)} cut layers")
            every = [rect for layer_rects in rects.values() for rect in layer_rects]
            vias[name] = {"cut": cuts[0], "cuts": len(rects[cuts[0]]),
                          "box": (min(r[0] for r in every), min(r[1] for r in every),
                                  max(r[2] for r in every), max(r[3] for r in every)),
                          "metal": {layer: layer_rects for layer, layer_rects in rects.items()
                                    if layer != cuts[0]}}
        else:
            raise CheckError(f"{path}: via {name} is neither generated nor drawn")

    geometry = {net: {"wires": defaultdict(list), "vias": defaultdict(list)} for net in nets}

    def add_via(net, name, x, y):
        if name not in vias:
            raise CheckError(f"{path}: via {name} of {net} is not defined")
        via = vias[name]
        box = via["box"]
        geometry[net]["vias"][via["cut"]].append(
            (x + box[0], y + box[1], x + box[2], y + box[3], via["cuts"], name))
        for layer, rects in via["metal"].items():
            for rect in rects:
                geometry[net]["wires"][layer].append(
                    (x + rect[0], y + rect[1], x + rect[2], y + rect[3], "via"))

    # Special wiring
    connections = defaultdict(list)
    for statement in "".join(sections["SPECIALNETS"]).split(";"):
        tokens = list(def_tokens([statement]))
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections[net].append((tokens[index + 1], tokens[index + 2]))
            index += 4
        layer = width = None
        last = None
        shape = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    layer, width = tokens[index + 2], um(tokens[index + 3])
                    last, shape = None, None
                    index += 4
                elif keyword == "SHIELD":
                    layer, width = tokens[index + 3], um(tokens[index + 4])
                    last, shape = None, None
                    index += 5
                elif keyword in ("SHAPE", "MASK", "STYLE"):
                    shape = tokens[index + 2] if keyword == "SHAPE" else shape
                    index += 3
                elif keyword == "RECT":
                    numbers = [t for t in tokens[index + 3:index + 9] if t not in ("(", ")")]
                    x0, y0, x1, y1 = (um(value) for value in numbers[:4])
                    geometry[net]["wires"][tokens[index + 2]].append(
                        (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "rect"))
                    index += 9
                elif keyword == "POLYGON":
                    raise CheckError(f"{path}: {net} has a POLYGON, which this check does not read")
                else:
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
            elif token == "NEW":
                layer, width = tokens[index + 1], um(tokens[index + 2])
                last, shape = None, None
                index += 3
            elif token == "(":
                raw = tokens[index + 1:index + 5]
                closing = raw.index(")")
                values = raw[:closing]
                x = last[0] if values[0] == "*" else um(values[0])
                y = last[1] if values[1] == "*" else um(values[1])
                extension = um(values[2]) if len(values) > 2 else width / 2
                if last is not None and layer is not None:
                    x0, y0 = last
                    if y0 == y:
                        rect = (min(x0, x) - extension, y - width / 2, max(x0, x) + extension, y + width / 2)
                    elif x0 == x:
                        rect = (x - width / 2, min(y0, y) - extension, x + width / 2, max(y0, y) + extension)
                    else:
                        raise CheckError(f"{path}: {net} has a diagonal wire at ({x}, {y})")
                    geometry[net]["wires"][layer].append(rect + (shape or "wire",))
                last = (x, y)
                index += closing + 2
            elif token == "DO":
                raise CheckError(f"{path}: {net} has a via array (DO ... BY), which this check does not read")
            else:
                if last is None:
                    raise CheckError(f"{path}: {net}: via {token} without a point")
                add_via(net, token, *last)
                index += 1

    # Supply pins of cells, SRAMs and blocks
    placed = {}
    for statement in "".join(sections["COMPONENTS"]).split(";"):
        tokens = list(def_tokens([statement]))
        if len(tokens) < 3 or tokens[0] != "-" or tokens[2] not in macros:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                placed[tokens[1]] = (tokens[2], (um(tokens[index + 2]), um(tokens[index + 3])),
                                     tokens[index + 5])
    shapes = {}
    for net in nets:
        for component, pin in connections[net]:
            for instance, (master, at, orient) in placed.items():
                if component not in ("*", instance):
                    continue
                if (master, pin) not in shapes:
                    macro = macros[master]
                    pattern = re.compile(re.escape(pin).replace(r"\*", ".*"))
                    shapes[(master, pin)] = [
                        (layer, pin_name, (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                                           rect[2] + macro["origin"][0], rect[3] + macro["origin"][1]))
                        for pin_name, pin_layers in macro["pins"].items() if pattern.fullmatch(pin_name)
                        for layer, rects in pin_layers.items() for rect in rects]
                for layer, pin_name, rect in shapes[(master, pin)]:
                    geometry[net]["wires"][layer].append(
                        place_rect(rect, macros[master]["size"], at, orient) + (f"pin {instance}/{pin_name}",))

    # Block pins of the net
    for statement in "".join(sections["PINS"]).split(";"):
        tokens = list(def_tokens([statement]))
        if "NET" not in tokens:
            continue
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            continue
        ports = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "PORT":
                ports.append({"rects": [], "at": (0.0, 0.0), "orient": "N"})
            elif tokens[index] == "LAYER":
                if not ports:
                    ports.append({"rects": [], "at": (0.0, 0.0), "orient": "N"})
                numbers = [t for t in tokens[index + 2:index + 12] if t not in ("(", ")")]
                if numbers[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    numbers = numbers[2:]
                ports[-1]["rects"].append((tokens[index + 1], [um(value) for value in numbers[:4]]))
            elif tokens[index] in ("PLACED", "FIXED", "COVER") and index + 1 < len(tokens) and tokens[index + 1] == "(":
                ports[-1]["at"] = (um(tokens[index + 2]), um(tokens[index + 3]))
                ports[-1]["orient"] = tokens[index + 5]
            elif tokens[index] == "POLYGON":
                raise CheckError(f"{path}: pin of {net} has a POLYGON, which this check does not read")
            index += 1
        for port in ports:
            transform = ORIENT[port["orient"]]
            for layer, (x0, y0, x1, y1) in port["rects"]:
                points = [transform(x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [x + port["at"][0] for x, _ in points]
                ys = [y + port["at"][1] for _, y in points]
                geometry[net]["wires"][layer].append((min(xs), min(ys), max(xs), max(ys), "block pin"))

    for net in nets:
        if not geometry[net]["wires"]:
            raise CheckError(f"{path} has no special wiring on {net}")
    return geometry


class Index:
    """Rectangles binned on a square grid, for point queries."""

    def __init__(self, rects, step=20.0):
        self.step = step
        self.bins = defaultdict(list)
        for rect in rects:
            for i in range(int(math.floor(rect[0] / step)), int(math.floor(rect[2] / step)) + 1):
                for j in range(int(math.floor(rect[1] / step)), int(math.floor(rect[3] / step)) + 1):
                    self.bins[(i, j)].append(rect)

    def at(self, x, y, tolerance=0.005):
        key = (int(math.floor(x / self.step)), int(math.floor(y / self.step)))
        return [rect for rect in self.bins.get(key, ())
                if rect[0] - tolerance <= x <= rect[2] + tolerance
                and rect[1] - tolerance <= y <= rect[3] + tolerance]

    def meeting(self, x0, y0, x1, y1, tolerance=0.005):
        left, right = sorted((x0, x1))
        bottom, top = sorted((y0, y1))
        found = {}
        for i in range(int(math.floor(left / self.step)), int(math.floor(right / self.step)) + 1):
            for j in range(int(math.floor(bottom / self.step)), int(math.floor(top / self.step)) + 1):
                for rect in self.bins.get((i, j), ()):
                    if (rect[0] - tolerance <= right and left <= rect[2] + tolerance
                            and rect[1] - tolerance <= top and bottom <= rect[3] + tolerance):
                        found[id(rect)] = rect
        return list(found.values())


# Current density

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        header = [column.strip() for column in header]
        if header != CURRENT_COLUMNS:
            raise CheckError(f"{path}: unknown columns {header}, expected {CURRENT_COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                rows.append((row[0].strip(), float(row[1]), float(row[2]),
                             row[3].strip(), float(row[4]), float(row[5]), float(row[6])))
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number} can't be read: {row}")
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def wire_width(index, x0, y0, x1, y1):
    """Width across the current's direction of the metal that carries a segment."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)

    def across(rect):
        return (rect[3] - rect[1]) if along_x else (rect[2] - rect[0])

    first = index.at(x0, y0)
    second = index.at(x1, y1)
    both = [rect for rect in first if rect in second]
    if both:
        best = max(both, key=across)
        return across(best), best
    if first and second:
        # The segment crosses from one shape into another (a strap into a
        # via's landing pad): the narrower end limits it.
        end0 = max(first, key=across)
        end1 = max(second, key=across)
        return min((across(end0), end0), (across(end1), end1), key=lambda item: item[0])
    return None, None


def em_check(args):
    layers, tech_vias, _ = read_lef(args.lef)
    kinds = {name: layer["type"] for name, layer in layers.items()}
    limits = {name: layer["density"] for name, layer in layers.items() if layer["density"] is not None}
    tables = [name for name, layer in layers.items() if layer["table"]]
    if tables:
        raise CheckError(f"{args.lef}: DCCURRENTDENSITY tables on {', '.join(tables)} are not read")
    if not limits:
        raise CheckError(f"{args.lef} gives no DCCURRENTDENSITY AVERAGE")
    print(f"limits from {args.lef} (mA per um of width, or per cut):")
    print("  " + ", ".join(f"{name} {value:g}" for name, value in limits.items()))

    failed = False
    if args.kit_lef:
        kit_layers, _, _ = read_lef(args.kit_lef)
        differences = compare_densities(layers, kit_layers)
        if differences:
            failed = True
            print(f"the kit's {args.kit_lef} differs:")
            for line in differences:
                print(f"  {line}")
        else:
            print(f"the kit's {args.kit_lef} gives the same limits")

    macros = {}
    for path in args.macro_lef:
        read_lef(path, layers={}, vias={}, macros=macros)

    files = list(args.current)
    for folder in args.ir_dir:
        found = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
        if not found:
            raise CheckError(f"no *.current.csv in {folder}")
        files.extend(found)
    if not files:
        raise CheckError("no current file given")
    by_net = {}
    for path in files:
        net = os.path.basename(path).split(".current.csv")[0]
        by_net[net] = path
    for net in args.nets:
        if net not in by_net:
            raise CheckError(f"no current file for {net} among {', '.join(files)}")

    geometry = read_def(args.def_file, list(by_net), layers, tech_vias, macros)
    order = sorted((layer["order"], name) for name, layer in layers.items())
    names = [name for _, name in order]

    def cut_between(lower, upper):
        if lower not in layers or upper not in layers:
            return None
        a, b = sorted((names.index(lower), names.index(upper)))
        between = [name for name in names[a + 1:b] if kinds.get(name) == "CUT"]
        return between[0] if len(between) == 1 else None

    checked = 0
    over = []
    unmatched = []
    worst = {}
    for net, path in sorted(by_net.items()):
        wires = {layer: Index(rects) for layer, rects in geometry[net]["wires"].items()}
        vias = {layer: Index(rects) for layer, rects in geometry[net]["vias"].items()}
        rows = read_currents(path)
        print(f"{net}: {path}: {len(rows)} segments")
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            milliamps = abs(current) * 1e3
            if layer0 == layer1:
                layer = layer0
                if layer not in limits:
                    raise CheckError(f"{path}: no current limit for {layer}")
                width, rect = wire_width(wires[layer], x0, y0, x1, y1) if layer in wires else (None, None)
                if width is None:
                    unmatched.append(f"{net} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                limit = limits[layer] * width
                what = f"{width:.3f} um {rect[4]}"
            else:
                layer = cut_between(layer0, layer1)
                if layer is None or layer not in limits:
                    raise CheckError(f"{path}: no single cut layer with a limit between {layer0} and {layer1}")
                candidates = [] if layer not in vias else vias[layer].at(x0, y0) + vias[layer].at(x1, y1)
                # The analysis can join a via to a wire node a few um beside it (an SRAM pin's end
                # on the strap), so neither end lies on the via. A via inside the segment's box
                # still carries its current.
                if not candidates and layer in vias:
                    candidates = vias[layer].meeting(x0, y0, x1, y1)
                if not candidates:
                    unmatched.append(f"{net} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                via = min(candidates, key=lambda rect: math.hypot((rect[0] + rect[2]) / 2 - middle[0],
                                                                  (rect[1] + rect[3]) / 2 - middle[1]))
                limit = limits[layer] * via[4]
                what = f"{via[4]} cuts ({via[5]})"
            checked += 1
            ratio = milliamps / limit
            entry = (ratio, milliamps, limit, net, layer, x0, y0, x1, y1, what)
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = entry
            if ratio > 1.0:
                over.append(entry)

    print(f"{'layer':10} {'worst mA':>9} {'limit mA':>9} {'share':>7}  where")
    for layer in names:
        if layer in worst:
            ratio, milliamps, limit, net, _, x0, y0, x1, y1, what = worst[layer]
            print(f"{layer:10} {milliamps:9.4f} {limit:9.4f} {ratio * 100:6.1f}%  "
                  f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {what}")
    for ratio, milliamps, limit, net, layer, x0, y0, x1, y1, what in sorted(over, reverse=True)[:args.show]:
        print(f"over: {net} {layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}): "
              f"{milliamps:.4f} mA against {limit:.4f} mA, {what}")
    if len(over) > args.show:
        print(f"over: {len(over) - args.show} more")
    for line in unmatched[:args.show]:
        print(f"no metal of the net under segment {line}")
    if unmatched:
        print(f"{len(unmatched)} segments lie on no wire, via or pin of their net in {args.def_file}")
    print(f"EM segments checked {checked}, over the limit {len(over)}, unmatched {len(unmatched)}")
    return 1 if failed or over or unmatched else 0


def main():
    parser = argparse.ArgumentParser(description="power grid checks across both levels")
    commands = parser.add_subparsers(dest="command", required=True)

    ir = commands.add_parser("ir-sum", help="partition and top IR drop added per rail")
    ir.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    ir.add_argument("--top", required=True, help="the top's sign-off report.json")
    ir.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    ir.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")

    em = commands.add_parser("em", help="segment currents against DCCURRENTDENSITY")
    em.add_argument("--lef", required=True, help="technology LEF that the layout was made with")
    em.add_argument("--kit-lef", help="the kit's technology LEF, whose limits must agree")
    em.add_argument("--macro-lef", nargs="*", default=[], help="cell, SRAM and block LEFs, for the supply pins")
    em.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off analysed")
    em.add_argument("--current", nargs="*", default=[], help="NET.current.csv files")
    em.add_argument("--ir-dir", nargs="*", default=[], help="sign-off ir folders holding NET.current.csv")
    em.add_argument("--nets", nargs="*", default=["VDD", "VSS"], help="nets that must have a current file")
    em.add_argument("--show", type=int, default=20, help="segments listed at most")

    args = parser.parse_args()
    if args.command == "ir-sum":
        return ir_sum(args)
    return em_check(args)


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"error: {error}")
        status = 1
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        status = 1
    print("CHECK PASS" if status == 0 else "CHECK FAIL")
    sys.exit(status)

#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Targets of the specification and its floorplan. Utilization is held to
# 52% within 2 points, since clock tree and hold repair still add cells.
PARTITION_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PARTITION_ASPECT = 3.0
TOP_ASPECT = 1.0
ASPECT_TOLERANCE = {"partition": 0.4, "top": 0.05}
PARTITION_CHANNEL_MAX = 30.0
CHAIN_LENGTH_MAX = 600
PARTITION_CHAINS = 8
TOP_OWN_CHAINS = {"clk": 3, "clk_ring": 1}
SIGNAL_LAYER_TOP = {"partition": "Metal5", "top": "TopMetal1"}
READ_REGISTER_DISTANCE_MAX = 100.0
SRAM_EDGE_MARGIN = (20.0, 40.0)

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um to a line that runs
# beside it for over 50 um
TM2_WIDE = 5.0
TM2_RUN = 50.0
TM2_SPACE = 5.0

MANUFACTURING_GRID = 0.005
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Repair may put buffers, delay cells or pairs of inverters into a scan or
# read-data connection
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


def read_settings(path):
    """Values of the Tcl 'set' lines, braced lists as Python lists."""
    values = {}
    text = open(path).read()
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start + 1:index]
            values[match.group(1)] = split_tcl_list(body)
            position = index + 1
        else:
            end = text.index("\n", start)
            values[match.group(1)] = text[start:end].strip()
            position = end
    return values


def split_tcl_list(body):
    items = []
    depth = 0
    current = ""
    for character in body:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                items.append(split_tcl_list(current))
                current = ""
                continue
        if depth == 0 and character.isspace():
            if current:
                items.append(current)
            current = ""
        else:
            current += character
    if current:
        items.append(current)
    return items


class Lef:
    def __init__(self):
        self.size = {}
        self.cls = {}
        self.direction = defaultdict(dict)
        self.pin_rects = defaultdict(lambda: defaultdict(list))

    def read(self, path):
        macro = None
        pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                self.cls[macro] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                self.direction[macro][pin] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and in_port and pin:
                self.pin_rects[macro][pin].append(tuple(float(value) for value in words[1:5]))


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.members_of_pin = {}
        self.special_rects = []
        self.read(path)

    def read(self, path):
        text = open(path).read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count_x * step_x) / self.units, y / self.units))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        self.read_special(self.section(text, "SPECIALNETS"))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("- "):
                yield statement[2:]

    def read_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name, master = words[0], words[1]
            component = {"master": master, "x": None, "y": None, "orient": None, "halo": None}
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                component["x"] = float(match.group(2)) / self.units
                component["y"] = float(match.group(3)) / self.units
                component["orient"] = match.group(4)
            match = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            if match:
                component["halo"] = tuple(float(value) / self.units for value in match.groups())
            self.components[name] = component

    def read_pins(self, body):
        for statement in self.statements(body):
            name = statement.split()[0]
            pin = {"direction": None, "layer": None, "x": None, "y": None, "special": "+ SPECIAL" in statement}
            match = re.search(r"\+ DIRECTION (\S+)", statement)
            if match:
                pin["direction"] = match.group(1)
            match = re.search(r"\+ LAYER (\S+)", statement)
            if match:
                pin["layer"] = match.group(1)
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                pin["x"] = float(match.group(2)) / self.units
                pin["y"] = float(match.group(3)) / self.units
            self.pins[name] = pin

    def read_nets(self, body):
        for statement in self.statements(body):
            name = statement.split()[0]
            members = re.findall(r"\( (\S+) (\S+) \)", statement)
            self.nets[name] = members
            for member in members:
                self.members_of_pin[member] = name

    def read_special(self, body):
        for statement in self.statements(body):
            net = statement.split()[0]
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)((?: \+ SHAPE \S+)?)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", statement):
                layer, width = match.group(1), float(match.group(2)) / self.units
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(4))
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else float(x) / self.units
                    y = previous[1] if y == "*" else float(y) / self.units
                    if previous is not None:
                        x0, x1 = sorted((previous[0], x))
                        y0, y1 = sorted((previous[1], y))
                        if y0 == y1:
                            self.special_rects.append((net, layer, x0, y0 - width / 2, x1, y0 + width / 2))
                        else:
                            self.special_rects.append((net, layer, x0 - width / 2, y0, x0 + width / 2, y1))
                    previous = (x, y)

    def core(self):
        # A ROW line gives its origin alone, so the top row's height is the
        # pitch between neighbouring rows.
        heights = sorted({row[1] for row in self.rows})
        pitches = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > 1e-6]
        if not pitches:
            raise ValueError("fewer than two row heights: the row pitch and the core's top are unknown")
        return (min(row[0] for row in self.rows), heights[0],
                max(row[2] for row in self.rows), heights[-1] + min(pitches))


def placed_box(component, lef):
    width, height = lef.size[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(component, lef, px, py):
    width, height = lef.size[component["master"]]
    x, y = component["x"], component["y"]
    orient = component["orient"]
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "E":
        return x + py, y + width - px
    if orient == "W":
        return x + height - py, y + px
    if orient == "FE":
        return x + py, y + px
    if orient == "FW":
        return x + height - py, y + width - px
    raise ValueError("orientation %s" % orient)


def layer_index(name):
    return LAYER_ORDER.index(name)


class Checker:
    def __init__(self, level, design, lef, settings, sram_edge_margin=SRAM_EDGE_MARGIN):
        self.level = level
        self.design = design
        self.lef = lef
        self.settings = settings
        self.sram_edge_margin = sram_edge_margin
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-4s %-22s %s" % ("ok" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def is_scan_flop(self, name):
        return "SCD" in self.lef.direction.get(self.design.components[name]["master"], {})

    # Floorplan

    def check_placed(self):
        unplaced = [name for name, component in self.design.components.items() if component["x"] is None]
        self.result("placed", not unplaced, "%d components unplaced %s" % (len(unplaced), unplaced[:5]))

    def check_utilization(self):
        core = self.design.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        for component in self.design.components.values():
            master = component["master"]
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = self.lef.size[master]
            area += width * height
        utilization = area / core_area
        low = PARTITION_UTILIZATION - UTILIZATION_TOLERANCE
        high = PARTITION_UTILIZATION + UTILIZATION_TOLERANCE
        self.result("utilization", low <= utilization <= high,
                    "%.1f%% of a %.0f x %.0f um core, target %.0f%% +- %.0f" % (
                        100 * utilization, core[2] - core[0], core[3] - core[1],
                        100 * PARTITION_UTILIZATION, 100 * UTILIZATION_TOLERANCE))

    def check_aspect(self):
        if self.level == "partition":
            box = self.design.core()
            target = PARTITION_ASPECT
        else:
            box = self.design.die
            target = TOP_ASPECT
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        tolerance = ASPECT_TOLERANCE[self.level]
        self.result("aspect", abs(aspect - target) <= tolerance,
                    "%.2f, target %.1f +- %.2f" % (aspect, target, tolerance))

    def macros(self, master=None):
        found = []
        for name, component in self.design.components.items():
            if self.lef.cls.get(component["master"]) != "BLOCK":
                continue
            if master and component["master"] != master:
                continue
            found.append(name)
        return found

    def check_macro_grid(self, macros):
        off_grid = [name for name in macros
                    if any(abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) > 1e-6
                           for value in (self.design.components[name]["x"], self.design.components[name]["y"]))]
        self.result("macro grid", not off_grid, "%d macros, %d off the %.3f um grid %s" % (
            len(macros), len(off_grid), MANUFACTURING_GRID, off_grid[:3]))

    def check_keepouts(self, macros, least):
        boxes = []
        for name in macros:
            component = self.design.components[name]
            halo = component["halo"]
            if halo is None or min(halo) < least:
                self.result("keep-out", False, "%s has keep-out %s, at least %.1f needed" % (name, halo, least))
                continue
            box = placed_box(component, self.lef)
            boxes.append((name, box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        inside = []
        for name, component in self.design.components.items():
            if self.lef.cls.get(component["master"]) != "CORE" or component["x"] is None:
                continue
            x0, y0, x1, y1 = placed_box(component, self.lef)
            for macro, bx0, by0, bx1, by1 in boxes:
                if x0 < bx1 - 1e-6 and x1 > bx0 + 1e-6 and y0 < by1 - 1e-6 and y1 > by0 + 1e-6:
                    inside.append((name, macro))
        self.result("keep-out", len(boxes) == len(macros) and not inside,
                    "%d macros with keep-outs of %.1f um or more, %d cells inside them %s" % (
                        len(boxes), least, len(inside), inside[:3]))

    def check_srams(self, master):
        srams = self.macros(master)
        self.result("sram count", len(srams) == 4, "%d instances of %s" % (len(srams), master))
        if len(srams) != 4:
            return
        by_height = sorted(srams, key=lambda name: self.design.components[name]["y"])
        south, north = by_height[:2], by_height[2:]
        signal_pins = [pin for pin, direction in self.lef.direction[master].items()
                       if direction in ("INPUT", "OUTPUT")]
        core = self.design.core()
        facing = {}
        for name in srams:
            component = self.design.components[name]
            box = placed_box(component, self.lef)
            ys = []
            for pin in signal_pins:
                for rect in self.lef.pin_rects[master][pin]:
                    ys.append(transform(component, self.lef, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)[1])
            middle = sum(ys) / len(ys)
            facing[name] = "south" if abs(middle - box[1]) < abs(middle - box[3]) else "north"
        for name in north:
            component = self.design.components[name]
            self.result("sram orientation", component["orient"] == "N" and facing[name] == "south",
                        "%s (north pair) is %s with its pins facing %s; R0 (N) facing south wanted" % (
                            name, component["orient"], facing[name]))
        for name in south:
            component = self.design.components[name]
            self.result("sram orientation", component["orient"] == "FS" and facing[name] == "north",
                        "%s (south pair) is %s with its pins facing %s; MX (FS) facing north wanted" % (
                            name, component["orient"], facing[name]))
        south_top = max(placed_box(self.design.components[name], self.lef)[3] for name in south)
        north_bottom = min(placed_box(self.design.components[name], self.lef)[1] for name in north)
        south_margin = min(placed_box(self.design.components[name], self.lef)[1] for name in south) - core[1]
        north_margin = core[3] - max(placed_box(self.design.components[name], self.lef)[3] for name in north)
        self.result("sram channel", north_bottom > south_top,
                    "%.1f um between the pin edges" % (north_bottom - south_top))
        low, high = self.sram_edge_margin
        self.result("sram edge margin", low <= south_margin <= high and low <= north_margin <= high,
                    "south %.1f um, north %.1f um, %.0f to %.0f wanted" % (south_margin, north_margin, low, high))
        self.check_read_registers(srams, master)

    def loads_through_buffers(self, net):
        """Input pins reached from a net, through buffers, delay cells and inverters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for member in self.design.nets.get(net, []):
                inst, pin = member
                if inst == "PIN":
                    if self.design.pins[pin]["direction"] == "OUTPUT":
                        reached.append(member)
                    continue
                master = self.design.components[inst]["master"]
                if self.lef.direction[master].get(pin) != "INPUT":
                    continue
                if master.startswith(PASS_THROUGH):
                    for out_pin, direction in self.lef.direction[master].items():
                        if direction == "OUTPUT" and (inst, out_pin) in self.design.members_of_pin:
                            pending.append(self.design.members_of_pin[(inst, out_pin)])
                else:
                    reached.append(member)
        return reached

    def check_read_registers(self, srams, master):
        farthest = 0.0
        missing = 0
        for name in srams:
            component = self.design.components[name]
            for pin in self.lef.pin_rects[master]:
                if not pin.startswith("B_DOUT"):
                    continue
                net = self.design.members_of_pin.get((name, pin))
                if net is None:
                    missing += 1
                    continue
                rect = self.lef.pin_rects[master][pin][0]
                pin_x, pin_y = transform(component, self.lef, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                registers = [inst for inst, load in self.loads_through_buffers(net)
                             if inst != "PIN" and self.is_scan_flop(inst)]
                if not registers:
                    missing += 1
                for inst in registers:
                    box = placed_box(self.design.components[inst], self.lef)
                    distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
                    farthest = max(farthest, distance)
        self.result("read registers", farthest <= READ_REGISTER_DISTANCE_MAX and missing == 0,
                    "farthest %.1f um from its read-data pin, %.0f um allowed, %d pins without a register" % (
                        farthest, READ_REGISTER_DISTANCE_MAX, missing))

    def check_pin_sides(self, sides):
        die = self.design.die
        wrong = []
        count = 0
        for name, pin in self.design.pins.items():
            if pin["special"]:
                continue
            count += 1
            x, y = pin["x"], pin["y"]
            if x is None:
                wrong.append((name, "unplaced"))
                continue
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            wanted = None
            for patterns, side in sides:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    wanted = side
                    break
            if wanted is None:
                wanted = "west" if pin["direction"] == "INPUT" else "east"
            if edge != wanted:
                wrong.append((name, edge))
        self.result("pin sides", not wrong, "%d pins, %d on the wrong edge %s" % (count, len(wrong), wrong[:5]))

    def check_layers(self):
        top = SIGNAL_LAYER_TOP[self.level]
        for key in ("signal_layers", "clock_layers"):
            value = self.settings.get(key, "")
            highest = value.split("-")[-1] if value else ""
            self.result("routing layers", highest == top, "%s %s, up to %s wanted" % (key, value or "unset", top))
        high = [name for name, pin in self.design.pins.items()
                if not pin["special"] and pin["layer"] and layer_index(pin["layer"]) > layer_index(top)]
        self.result("pin layers", not high, "%d signal pins above %s %s" % (len(high), top, high[:3]))

    # Top

    def check_stack(self):
        partitions = self.settings["partitions"]
        placed = [name for name in partitions if name in self.design.components]
        self.result("partitions", len(placed) == len(partitions), "%d of %s placed" % (len(placed), partitions))
        if len(placed) != len(partitions):
            return
        boxes = [placed_box(self.design.components[name], self.lef) for name in partitions]
        order = all(boxes[index][1] > boxes[index + 1][1] for index in range(len(boxes) - 1))
        self.result("stack order", order, "%s from north to south" % " ".join(partitions))
        channels = [boxes[index][1] - boxes[index + 1][3] for index in range(len(boxes) - 1)]
        self.result("partition channel", all(0.0 < channel <= PARTITION_CHANNEL_MAX + 1e-6 for channel in channels),
                    "%s um, at most %.0f" % (", ".join("%.1f" % channel for channel in channels),
                                             PARTITION_CHANNEL_MAX))
        west = [box[0] for box in boxes]
        self.result("stack alignment", max(west) - min(west) < 1e-3 and all(
            self.design.components[name]["orient"] == "N" for name in partitions),
            "west edges at %s, orientations %s" % (
                sorted(set(west)), sorted(set(self.design.components[name]["orient"] for name in partitions))))
        wrong = []
        for band, box in enumerate(boxes):
            buses = [("s_axis_tdata", 16 * band, 16 * band + 15), ("m_axis_tdata", 64 * band, 64 * band + 63),
                     ("m_axis_tuser", 4 * band, 4 * band + 3)]
            for bus, low, high in buses:
                for bit in range(low, high + 1):
                    pin = self.design.pins.get("%s[%d]" % (bus, bit))
                    if pin is None or not box[1] <= pin["y"] <= box[3]:
                        wrong.append("%s[%d]" % (bus, bit))
        self.result("lane pins", not wrong, "%d stream pins outside the height of their partition %s" % (
            len(wrong), wrong[:4]))

    def check_facing_registers(self):
        """Registers that drive a partition's inputs sit beside its west edge, those that capture its
        outputs beside its east edge."""
        depth = float(self.settings["facing_region_depth"]) + float(self.settings["partition_halo_x"])
        far = []
        count = 0
        for partition in self.settings["partitions"]:
            box = placed_box(self.design.components[partition], self.lef)
            directions = self.lef.direction[self.design.components[partition]["master"]]
            for pin, direction in directions.items():
                if not pin.startswith(("in_", "out_")):
                    continue
                net = self.design.members_of_pin.get((partition, pin))
                if net is None:
                    continue
                for inst, inst_pin in self.design.nets[net]:
                    if inst == "PIN" or inst == partition or not self.is_scan_flop(inst):
                        continue
                    role = self.lef.direction[self.design.components[inst]["master"]].get(inst_pin)
                    if (direction, role) not in (("INPUT", "OUTPUT"), ("OUTPUT", "INPUT")):
                        continue
                    count += 1
                    x0, y0, x1, y1 = placed_box(self.design.components[inst], self.lef)
                    if direction == "INPUT":
                        beside = box[0] - depth <= x0 and x1 <= box[0]
                    else:
                        beside = box[2] <= x0 and x1 <= box[2] + depth
                    if not (beside and box[1] <= y0 and y1 <= box[3]):
                        far.append((inst, partition))
        self.result("facing registers", count > 0 and not far,
                    "%d registers on partition pins, %d not within %.0f um of the edge they face %s" % (
                        count, len(far), depth, far[:3]))

    def check_tm2_spacing(self):
        lines = [rect for rect in self.design.special_rects if rect[1] == "TopMetal2"]
        faults = []
        for index, first in enumerate(lines):
            for second in lines[index + 1:]:
                width_first = min(first[4] - first[2], first[5] - first[3])
                width_second = min(second[4] - second[2], second[5] - second[3])
                if max(width_first, width_second) <= TM2_WIDE:
                    continue
                gap_x = max(second[2] - first[4], first[2] - second[4])
                gap_y = max(second[3] - first[5], first[3] - second[5])
                if gap_y > 0 and gap_x < 0:
                    gap, run = gap_y, min(first[4], second[4]) - max(first[2], second[2])
                elif gap_x > 0 and gap_y < 0:
                    gap, run = gap_x, min(first[5], second[5]) - max(first[3], second[3])
                elif gap_x <= 0 and gap_y <= 0:
                    if first[0] != second[0]:
                        faults.append(("short", first[0], second[0], first[2], first[3]))
                    continue
                else:
                    continue
                if run > TM2_RUN and gap < TM2_SPACE:
                    faults.append(("%.2f um" % gap, first[0], second[0], first[2], first[3]))
        self.result("TopMetal2 spacing", bool(lines) and not faults,
                    "%d TopMetal2 lines, %d closer than %.0f um over %.0f um %s" % (
                        len(lines), len(faults), TM2_SPACE, TM2_RUN, faults[:3]))

    # Scan

    def clock_root(self, inst):
        pin = "CLK"
        for _ in range(64):
            net = self.design.members_of_pin.get((inst, pin))
            if net is None:
                return None
            driver = None
            for member in self.design.nets[net]:
                if member[0] == "PIN":
                    if self.design.pins[member[1]]["direction"] == "INPUT":
                        return member[1]
                    continue
                master = self.design.components[member[0]]["master"]
                if self.lef.direction[master].get(member[1]) == "OUTPUT":
                    driver = member[0]
            if driver is None:
                return None
            directions = self.lef.direction[self.design.components[driver]["master"]]
            inst = driver
            pin = "CLK" if "CLK" in directions else "A"
            if pin not in directions:
                return None
        return None

    def next_links(self, net):
        scan_outputs = {chain[2] for chain in self.settings["scan_chains"]}
        return [member for member in self.loads_through_buffers(net)
                if (member[0] == "PIN" and member[1] in scan_outputs) or member[1] == "SCD"
                or (self.level == "top" and member[0] in self.settings.get("partitions", [])
                    and member[1].startswith("scan_in"))]

    def trace_chain(self, scan_in):
        net = self.design.members_of_pin.get(("PIN", scan_in))
        flops = []
        while net is not None:
            links = self.next_links(net)
            if len(links) != 1:
                return flops, None, "%d next links after %s" % (len(links), flops[-1] if flops else scan_in)
            inst, pin = links[0]
            if inst == "PIN" or pin != "SCD":
                return flops, links[0], None
            flops.append(inst)
            if len(flops) > 100000:
                return flops, None, "loop"
            net = self.design.members_of_pin.get((inst, "Q"))
        return flops, None, "chain ends open after %s" % (flops[-1] if flops else scan_in)

    def check_chains(self, chains):
        patterns = self.settings.get("synchronizer_pattern", [])
        if isinstance(patterns, str):
            patterns = [patterns]
        on_chain = set()
        domains_used = defaultdict(int)
        for clock, scan_in, scan_out in chains:
            flops, end, error = self.trace_chain(scan_in)
            on_chain.update(flops)
            domains = {self.clock_root(flop) for flop in flops}
            domains_used[clock] += 1
            last = flops[-1] if flops else ""
            ends_on_synchronizer = any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns)
            passed = (error is None and end == ("PIN", scan_out) and 0 < len(flops) <= CHAIN_LENGTH_MAX
                      and domains == {clock} and not ends_on_synchronizer)
            self.result("scan chain", passed, "%s to %s: %d flops on %s%s%s" % (
                scan_in, end[1] if end else "?", len(flops), ",".join(sorted(str(d) for d in domains)),
                ", ends on synchronizer %s" % last if ends_on_synchronizer else "",
                ", " + error if error else ""))
        scan_flops = [name for name in self.design.components
                      if self.lef.cls.get(self.design.components[name]["master"]) == "CORE" and self.is_scan_flop(name)]
        spares = [name for name in scan_flops if name.startswith("spare_")]
        off_chain = [name for name in scan_flops if name not in on_chain and name not in spares]
        self.result("scan coverage", not off_chain and scan_flops,
                    "%d scan flops, %d on no chain %s" % (len(scan_flops) - len(spares), len(off_chain), off_chain[:3]))

        # Every other register must be a scan flop
        plain = [name for name, component in self.design.components.items()
                 if self.lef.cls.get(component["master"]) == "CORE" and not self.is_scan_flop(name)
                 and {"CLK", "Q"} <= set(self.lef.direction.get(component["master"], {}))]
        self.result("registers", not plain, "%d registers without a scan input %s" % (len(plain), plain[:3]))

        # Spare flops stay off the chains only while unused: Q drives
        # nothing and the scan enable is tied low. A used spare must be
        # stitched into a chain.
        if spares:
            faults = [name for name in spares
                      if name not in on_chain and (self.loaded(name, "Q") or not self.tied_low(name, "SCE"))]
            self.result("spare flops", not faults, "%d spare flops, %d on a chain, %d used or enabled off the chains %s" % (
                len(spares), len([name for name in spares if name in on_chain]), len(faults), faults[:3]))
        return domains_used

    def loaded(self, inst, pin):
        net = self.design.members_of_pin.get((inst, pin))
        return net is not None and len(self.design.nets[net]) > 1

    def tied_low(self, inst, pin):
        net = self.design.members_of_pin.get((inst, pin))
        if net is None:
            return False
        drivers = [member for member in self.design.nets[net]
                   if member[0] != "PIN" and self.design.components.get(member[0], {}).get("master") == "sg13g2_tielo"]
        return len(drivers) == 1

    def check_partition_chains(self):
        partitions = self.settings["partitions"]
        wrong = []
        for band, partition in enumerate(partitions):
            for chain in range(PARTITION_CHAINS):
                port = PARTITION_CHAINS * band + chain
                net = self.design.members_of_pin.get(("PIN", "scan_in[%d]" % port))
                reached = self.loads_through_buffers(net) if net else []
                if (partition, "scan_in[%d]" % chain) not in reached:
                    wrong.append("scan_in[%d]" % port)
                net = self.design.members_of_pin.get((partition, "scan_out[%d]" % chain))
                reached = self.loads_through_buffers(net) if net else []
                if ("PIN", "scan_out[%d]" % port) not in reached:
                    wrong.append("scan_out[%d]" % port)
        self.result("partition chains", not wrong, "%d chains through the partitions, %d ports not joined %s" % (
            PARTITION_CHAINS * len(partitions), len(wrong), wrong[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="settings files, a later one overriding an earlier one")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist", help="the partition's bank memory")
    parser.add_argument("--sram-edge-margin", nargs=2, type=float, default=SRAM_EDGE_MARGIN, metavar=("LOW", "HIGH"),
                        help="um from the core's north and south edges to the SRAM pairs")
    arguments = parser.parse_args()

    lef = Lef()
    for path in arguments.lef:
        lef.read(path)
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    design = Def(arguments.def_file)
    checker = Checker(arguments.level, design, lef, settings, tuple(arguments.sram_edge_margin))

    chains = [tuple(chain) for chain in settings["scan_chains"]]
    checker.check_placed()
    checker.check_aspect()
    checker.check_layers()
    if arguments.level == "partition":
        sram = arguments.sram
        checker.check_utilization()
        checker.check_macro_grid(checker.macros(sram))
        checker.check_keepouts(checker.macros(sram), min(float(settings["sram_halo_x"]),
                                                          float(settings["sram_halo_y"])))
        checker.check_srams(sram)
        checker.check_pin_sides([])
        if len(chains) != PARTITION_CHAINS:
            checker.result("scan chain count", False, "%d chains in the settings, %d wanted" % (
                len(chains), PARTITION_CHAINS))
        checker.check_chains(chains)
    else:
        checker.check_macro_grid(checker.macros(settings["partition_master"]))
        checker.check_keepouts(checker.macros(settings["partition_master"]), float(settings["partition_halo_x"]))
        checker.check_stack()
        checker.check_facing_registers()
        checker.check_tm2_spacing()
        checker.check_pin_sides([
            (["s_axis_*"], "west"),
            (["m_axis_*"], "east"),
            (["ring_*"], "north"),
            (["clk", "rst_n", "clk_ring", "rst_ring_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], "south"),
        ])
        domains = checker.check_chains(chains)
        checker.result("scan chain count", dict(domains) == TOP_OWN_CHAINS,
                       "own chains by clock %s, %s wanted" % (dict(domains), TOP_OWN_CHAINS))
        checker.check_partition_chains()

    print("%d checks failed" % checker.failures if checker.failures else "all checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""Figures of the integration notes, read from the routed views and the sign-off outputs."""

import collections
import csv
import pathlib
import re
import statistics
import sys

build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build")
top_out = build / "drz_top"
band_out = build / "drz_band"
top_signoff = build / "signoff" / "drz_top"
corners = ["slow", "typ", "fast"]
supply_volts = 1.2


# LEF pins

def lef_macro(path):
    text = path.read_text()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", body):
            for rect in re.findall(r"RECT ([^;]+);", rects):
                shapes.append((layer, [float(value) for value in rect.split()]))
        pins[name] = (direction, shapes)
    return width, height, pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


def bus_group(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match:
        return name
    bus, bit = match.group(1), int(match.group(2))
    size = {"s_axis_tdata": 16, "m_axis_tdata": 64, "m_axis_tuser": 4}.get(bus)
    if bus in ("scan_in", "scan_out"):
        size = 8 if bit < 32 else 1
    if size is None:
        return f"{bus}[*]"
    low = bit // size * size
    return f"{bus}[{low + size - 1}:{low}]" if size > 1 else f"{bus}[{bit}]"


def pitch_of(positions):
    if len(positions) < 2:
        return "-"
    steps = [round(b - a, 2) for a, b in zip(positions, positions[1:])]
    common = collections.Counter(steps).most_common(1)[0][0]
    return f"{common:g}" if min(steps) == max(steps) else f"{common:g} (min {min(steps):g}, max {max(steps):g})"


def partition_rows(def_path):
    rows = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s+- (u_band\d) drz_band \+ \w+ \( (\d+) (\d+) \)", line)
            if match:
                rows[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            if line.startswith("END COMPONENTS"):
                break
    return rows


def pin_table(title, lef_path, facing=None, band_height=None):
    width, height, pins = lef_macro(lef_path)
    print(f"== {title}: {width:g} x {height:g} um, {len(pins)} pins")
    groups = collections.OrderedDict()
    for name, (direction, shapes) in sorted(pins.items()):
        if direction == "INOUT":
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, width, height)
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        groups.setdefault((edge, bus_group(name)), []).append((along, layer, direction))
    for edge in ("west", "east", "north", "south"):
        for (group_edge, group), members in groups.items():
            if group_edge != edge:
                continue
            positions = sorted(member[0] for member in members)
            layers = "/".join(sorted({member[1] for member in members}))
            directions = "/".join(sorted({member[2].lower() for member in members}))
            faces = "-"
            if facing and edge in ("west", "east"):
                faced = {band for band, (x, y) in facing.items() for p in positions if y <= p <= y + band_height}
                faces = ",".join(sorted(faced)) or "channel"
            print(f"{edge:6} {group:28} {directions:7} {len(members):4} {layers:8} "
                  f"{positions[0]:9.2f} to {positions[-1]:9.2f}  pitch {pitch_of(positions)}  faces {faces}")
    for name, (direction, shapes) in pins.items():
        if direction != "INOUT":
            continue
        layers = {shape[0] for shape in shapes}
        print(f"supply {name}: {len(shapes)} shapes on {'/'.join(sorted(layers))}")
    return width, height, pins


band_width, band_height, band_pins = pin_table("drz_band", band_out / "drz_band.lef")
rows = partition_rows(top_out / "final.def")
for band, (x, y) in sorted(rows.items()):
    print(f"{band}: x {x:.2f} to {x + band_width:.2f}, y {y:.2f} to {y + band_height:.2f}")
top_width, top_height, top_pins = pin_table("drz_top", top_out / "drz_top.lef", rows, band_height)


# Supply straps

def straps(def_path, layer):
    found = collections.defaultdict(list)
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for width, x0, y0, x1, y1 in re.findall(
                    layer + r" (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
                y1 = y0 if y1 == "*" else y1
                x1 = x0 if x1 == "*" else x1
                found[net].append((int(width) / 1000, int(x0) / 1000, int(y0) / 1000, int(x1) / 1000, int(y1) / 1000))
    return found


print("== TopMetal2 straps, drz_top final.def")
for net, lines in straps(top_out / "final.def", "TopMetal2").items():
    centres = sorted(line[2] for line in lines)
    widths = {line[0] for line in lines}
    horizontal = all(line[2] == line[4] for line in lines)
    spans = {(line[1], line[3]) for line in lines}
    print(f"{net}: {len(lines)} straps, width {sorted(widths)} um, "
          f"{'horizontal' if horizontal else 'not all horizontal'}, x spans {sorted(spans)}, "
          f"centres {centres[0]:.2f} to {centres[-1]:.2f}, pitch {pitch_of(centres)}")

print("== TopMetal1 supply pins, drz_band.lef")
for name, (direction, shapes) in band_pins.items():
    if direction != "INOUT":
        continue
    full = sorted(rect for layer, rect in shapes if rect[3] - rect[1] >= band_height - 0.01)
    xs = [(rect[0] + rect[2]) / 2 for rect in full]
    widths = {round(rect[2] - rect[0], 3) for rect in full}
    print(f"{name}: {len(full)} full-height straps, width {sorted(widths)} um, "
          f"x {xs[0]:.2f} to {xs[-1]:.2f}, pitch {pitch_of(xs)}")


# Feed currents of the sign-off's drop analysis

print(f"== feed currents, {top_signoff / 'ir'}")
for net in ("VDD", "VSS"):
    west, east = {}, {}
    with open(top_signoff / "ir" / f"{net}.current.csv") as handle:
        for row in csv.DictReader(handle):
            if row["Node0 Layer"] != "TopMetal2":
                continue
            x0, x1 = float(row["Node0 X location"]), float(row["Node1 X location"])
            y = float(row["Node0 Y location"])
            amps = float(row["Current"])
            if min(x0, x1) <= 1.0:
                west[y] = west.get(y, 0.0) + amps
            if max(x0, x1) >= top_width - 1.0:
                east[y] = east.get(y, 0.0) + amps
    feeds = list(west.values()) + list(east.values())
    per_strap = [west.get(y, 0.0) + east.get(y, 0.0) for y in set(west) | set(east)]
    total = sum(feeds)
    print(f"{net}: {len(west)} west and {len(east)} east feeds, total {total * 1e3:.2f} mA "
          f"({total * supply_volts * 1e3:.1f} mW at {supply_volts} V), feed {min(feeds) * 1e3:.3f} to "
          f"{max(feeds) * 1e3:.3f} mA, strap {min(per_strap) * 1e3:.3f} to {max(per_strap) * 1e3:.3f} mA "
          f"(mean {statistics.mean(per_strap) * 1e3:.3f})")
for net in ("VDD", "VSS"):
    log = (top_signoff / "ir" / f"{net}.log").read_text()
    for label in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop", "Maximum current"):
        match = re.search(label + r"\s*: (.+)", log)
        print(f"{net} {label}: {match.group(1) if match else 'not given'}")


# Insertion delay of the timing models

def lib_pin(text, name):
    match = re.search(r'\n    pin\("' + re.escape(name) + r'"\) \{(.*?)\n    \}', text, re.S)
    return match.group(1) if match else ""


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]+)"\)', body)
        if index:
            found[name] = [float(value) for value in index.group(1).split(",")]
    return found


for level, out in (("drz_top", top_out), ("drz_band", band_out)):
    print(f"== insertion delay, {level} models (rise, ns, at the first input transition and the first one of 0.09 ns or more)")
    for corner in corners:
        text = (out / f"{level}_{corner}.lib").read_text()
        index = templates(text)
        for clock in (("clk", "clk_ring") if level == "drz_top" else ("clk",)):
            body = lib_pin(text, clock)
            figures = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                match = re.search(r"timing_type : " + kind + r";\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\)", body)
                if not match:
                    figures.append(f"{kind} not given")
                    continue
                values = [float(value) for value in match.group(2).split(",")]
                slews = index.get(match.group(1), [])
                later = next(step for step, slew in enumerate(slews) if slew >= 0.09)
                figures.append(f"{kind} {values[0]:.3f} at {slews[0]:g}, {values[later]:.3f} at {slews[later]:g}")
            capacitance = re.search(r"capacitance : ([\d.]+);", body)
            print(f"{corner:5} {clock:9} {'; '.join(figures)}; capacitance {capacitance.group(1) if capacitance else '?'} pF")


# Scan chains

print("== scan chains")
for level, out in (("drz_band", band_out), ("drz_top", top_out)):
    lines = (out / "scan_chains.rpt").read_text().splitlines()[1:]
    for line in lines:
        scan_in, scan_out, clock, flops = line.split()[:4]
        print(f"{level:8} {scan_in:13} {scan_out:14} {clock:9} {flops}")

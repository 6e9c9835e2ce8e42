#!/usr/bin/env python3
# ===========================================================================
# lef_figures.py : outline, pins and supply straps of the views
# ===========================================================================

import re
import sys
from collections import defaultdict

RECT = r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;"


def die_polygon(def_path):
    points = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                text = line
                while ";" not in text:
                    text += next(handle)
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                break
    if units is None or len(points) < 4:
        raise SystemExit(f"lef_figures: no UNITS or DIEAREA in {def_path}")

    # Duplicate and collinear points are dropped, so that only corners stay.
    corners = []
    count = len(points)
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % count]
        if point == before:
            continue
        if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
            continue
        corners.append(point)

    # counterclockwise from the southwest corner
    twice_area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(corners, corners[1:] + corners[:1]))
    if twice_area < 0:
        corners.reverse()
    start = corners.index(min(corners, key=lambda p: (p[1] + p[0], p[0])))
    corners = corners[start:] + corners[:start]
    return [(x / units, y / units) for x, y in corners], units


def def_routing(def_path):
    """Wire segments and vias on Pad in the nets, supply wire segments by layer."""
    pad_vias = set()
    wires = 0
    vias = 0
    supply_layers = defaultdict(int)
    section = None
    via_name = None
    with open(def_path) as handle:
        for line in handle:
            if re.match(r"^(VIAS|NETS|SPECIALNETS)\s", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    via_name = match.group(1)
                if via_name and re.search(r"\bLAYERS\b.*\bPad\b", line):
                    pad_vias.add(via_name)
                continue
            if section in ("NETS", "SPECIALNETS"):
                wires += len(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+Pad\b", line))
                if pad_vias:
                    vias += sum(1 for token in line.split() if token in pad_vias)
            # Via stacks leave short stripes on every layer, so only the
            # longest stripe of a layer tells whether it carries straps.
            if section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|FIXED|NEW)\s+(\S+)\s+\d+\s*\+\s*SHAPE\s+STRIPE\s+"
                                  r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    layer, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    supply_layers[layer] = max(supply_layers[layer], length)
    return wires, vias, supply_layers


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"lef_figures: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.search(RECT, line)
            if match:
                shapes.append((layer, tuple(map(float, match.groups()))))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = defaultdict(list)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            obstructions[layer]
        match = re.search(RECT, line)
        if match:
            obstructions[layer].append(tuple(map(float, match.groups())))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def interface(name):
    if name in ("rst_n", "pclk", "presetn"):
        return "reset/pclk"
    if name == "clk":
        return "clk"
    return name.split("_")[0]


def edge_of(rect, polygon):
    """The outline edge that the pin shape stands on, as 'x = X' or 'y = Y'."""
    x1, y1, x2, y2 = rect
    count = len(polygon)
    for index in range(count):
        (ax, ay), (bx, by) = polygon[index], polygon[(index + 1) % count]
        if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by) and ax in (round(x1, 3), round(x2, 3)):
            return "x", ax
        if ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx) and ay in (round(y1, 3), round(y2, 3)):
            return "y", ay
    return None, None


def bus_ranges(names):
    """obs_data[0] ... obs_data[22] becomes obs_data[22:0]."""
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = bits[0]
        for index, bit in enumerate(bits):
            last = index == len(bits) - 1
            if last or bits[index + 1] != bit + 1:
                parts.append(f"{bus}[{bit}:{start}]" if bit != start else f"{bus}[{bit}]")
                if not last:
                    start = bits[index + 1]
    return parts


def steps(values):
    ordered = sorted(values)
    counts = defaultdict(int)
    for a, b in zip(ordered, ordered[1:]):
        counts[round(b - a, 3)] += 1
    return ", ".join(f"{step:.3f} ({count})" for step, count in sorted(counts.items())) or "-"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_figures.py VIEW.lef FINAL.def")
    lef_path, def_path = sys.argv[1:]
    polygon, units = die_polygon(def_path)
    (width, height), pins, obstructions = read_lef(lef_path)

    # outline and notch
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    area = 0.0
    for index in range(len(polygon)):
        (ax, ay), (bx, by) = polygon[index], polygon[(index + 1) % len(polygon)]
        area += ax * by - bx * ay
    area = abs(area) / 2
    print(f"def      {def_path}, {units} database units per um")
    print("outline  vertices " + " ".join(f"({x:.3f}, {y:.3f})" for x, y in polygon))
    print(f"outline  bounding box {xs[-1] - xs[0]:.3f} x {ys[-1] - ys[0]:.3f} um ({(xs[-1] - xs[0]) / (ys[-1] - ys[0]):.4f}:1), "
          f"L {area:.1f} um2, LEF SIZE {width:.3f} x {height:.3f}")
    if len(polygon) == 6:
        inner = [p for p in polygon if xs[0] < p[0] < xs[-1] and ys[0] < p[1] < ys[-1]]
        if inner:
            nx, ny = inner[0]
            notch_width = xs[-1] - nx
            notch_height = ys[-1] - ny
            print(f"notch    ({nx:.3f}, {ny:.3f}) to ({xs[-1]:.3f}, {ys[-1]:.3f}), {notch_width:.3f} x {notch_height:.3f} um, "
                  f"{100 * notch_width / (xs[-1] - xs[0]):.1f}% x {100 * notch_height / (ys[-1] - ys[0]):.1f}%")
    for rect in obstructions.get("OVERLAP", []):
        print("overlap  RECT " + " ".join(f"{value:.3f}" for value in rect) + " ;")

    # signal pins by interface, edge and layer
    groups = defaultdict(list)
    sizes = set()
    signal = 0
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        signal += 1
        for layer, rect in shapes:
            x1, y1, x2, y2 = rect
            axis, value = edge_of(rect, polygon)
            across, depth = (y2 - y1, x2 - x1) if axis == "x" else (x2 - x1, y2 - y1)
            sizes.add((round(across, 3), round(depth, 3)))
            centre = (y1 + y2) / 2 if axis == "x" else (x1 + x2) / 2
            groups[(interface(name), axis, value, layer)].append((centre, name))
    print(f"pins     {signal} signal pins, shapes (across x into the block, um) " + ", ".join(f"{a:.3f} x {d:.3f}" for a, d in sorted(sizes)))
    for (group, axis, value, layer), entries in sorted(groups.items(), key=lambda item: (item[0][0], str(item[0][1]), item[0][2] or 0)):
        centres = sorted(centre for centre, _ in entries)
        along = "y" if axis == "x" else "x"
        pitch_text = steps(centres)
        span = f"{centres[0]:.3f}" if len(centres) == 1 else f"{centres[0]:.3f} to {centres[-1]:.3f}"
        edge = "off the outline" if axis is None else f"{axis} = {value:.3f}"
        print(f"pins     {group:<10} {edge:<13} {layer:<3} {len(entries):>3} pins, {along} {span}, pitch {pitch_text}: "
              + " ".join(bus_ranges([name for _, name in entries])))

        if 1 < len(entries) <= 4:
            print(f"pins     {group:<10} " + ", ".join(f"{name} at {along} {centre:.3f}" for centre, name in sorted(entries)))

        # a lone pin: its neighbours on the same edge and layer
        if len(entries) == 1:
            centre = entries[0][0]
            others = sorted(other for key, members in groups.items()
                            if key[1:] == (axis, value, layer) and key[0] != group for other in members)
            below = [name for position, name in others if position < centre]
            above = [name for position, name in others if position > centre]
            print(f"pins     {group:<10} between {below[-1] if below else '-'} and {above[0] if above else '-'}")

    # supply straps, by where they end at the north
    supply = []
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in shapes})
        rects = sorted(rect for _, rect in shapes)
        supply.extend(rects)
        lefts = [rect[0] for rect in rects]
        widths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
        print(f"supply   {name} {len(rects)} shapes on {','.join(layers)}, width {','.join(f'{w:.3f}' for w in widths)}, "
              f"left edges {lefts[0]:.3f} to {lefts[-1]:.3f}, pitch {steps(lefts)}")
        for label, part in (("full height", [r for r in rects if r[3] > ys[1]]),
                            ("south of the notch", [r for r in rects if r[3] <= ys[1]])):
            if part:
                print(f"supply   {name} {label}: {len(part)} shapes, left edges {part[0][0]:.3f} to {part[-1][0]:.3f}, "
                      f"y {min(r[1] for r in part):.3f} to {max(r[3] for r in part):.3f}")

    # obstructions: layers, the clearance kept around the supply shapes
    layers = [layer for layer in obstructions if layer != "OVERLAP"]
    print(f"obs      {len(layers)} obstructed layers: {' '.join(layers)}; Pad {'obstructed' if 'Pad' in obstructions else 'free'}")
    for layer in sorted({layer for name, (use, shapes) in pins.items() if use in ('POWER', 'GROUND') for layer, _ in shapes}):
        gaps = []
        for sx1, sy1, sx2, sy2 in supply:
            for ox1, oy1, ox2, oy2 in obstructions.get(layer, []):
                dx = max(ox1 - sx2, sx1 - ox2, 0.0)
                dy = max(oy1 - sy2, sy1 - oy2, 0.0)
                gaps.append((dx * dx + dy * dy) ** 0.5)
        if gaps:
            print(f"obs      {layer}: {len(obstructions[layer])} shapes, at least {min(gaps):.3f} um from every supply shape")

    wires, vias, supply_layers = def_routing(def_path)
    print(f"def      Pad: {wires} wire segments, {vias} vias")
    print("def      longest supply stripe (um): " + ", ".join(f"{layer} {length / units:.3f}" for layer, length in sorted(supply_layers.items())))


if __name__ == "__main__":
    main()

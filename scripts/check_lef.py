#!/usr/bin/env python3
"""Holds the block's LEF view to the floorplan: a free notch and obs_ pins on its edges.

    check_lef.py tvu.lef

Items (one line each, exit 1 on any FAIL, 2 when the file cannot be read):
  outline   the OVERLAP obstruction is an L whose bounding box is the SIZE,
            notched at the northeast corner by 40% x 45% (within 1 point)
  notch     no obstruction on any layer and no pin shape lies inside the notch
  obs_pins  every obs_ pin has a shape on one of the notch's two inner edges
Figures are those of the floorplan section of the specification.
"""

import re
import sys

TOLERANCE = 0.001  # um


def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO section")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[name] = [tuple(map(float, r)) for r in
                      re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obs:
        raise ValueError("no OBS section")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            layers[layer].append(tuple(map(float, match.groups())))
            continue
        raise ValueError(f"unread OBS line: {line}")
    return (float(size.group(1)), float(size.group(2))), pins, layers


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        (width, height), pins, layers = read_macro(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL  read       {sys.argv[1]}: {error}")
        return 2

    failures = 0

    def item(name, passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name:<10} {text}")
        failures += not passed

    overlap = layers.get("OVERLAP", [])
    notch = None
    if overlap:
        x0 = min(r[0] for r in overlap)
        y0 = min(r[1] for r in overlap)
        x1 = max(r[2] for r in overlap)
        y1 = max(r[3] for r in overlap)
        # The notch is the part of the bounding box that no OVERLAP shape covers
        # at its northeast corner: its west edge is the largest x reached at the
        # top, its south edge the largest y reached at the east side.
        top_x = max(r[2] for r in overlap if r[3] >= y1 - TOLERANCE)
        east_y = max(r[3] for r in overlap if r[2] >= x1 - TOLERANCE)
        notch = (top_x, east_y, x1, y1)
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in overlap)
        l_area = (x1 - x0) * (y1 - y0) - (x1 - top_x) * (y1 - east_y)
        share_x = (x1 - top_x) / (x1 - x0)
        share_y = (y1 - east_y) / (y1 - y0)
        item("outline",
             abs(x0) < TOLERANCE and abs(y0) < TOLERANCE
             and abs(x1 - width) < TOLERANCE and abs(y1 - height) < TOLERANCE
             and abs(area - l_area) < 0.01 and abs(share_x - 0.40) <= 0.01 and abs(share_y - 0.45) <= 0.01,
             f"SIZE {width:.3f} x {height:.3f}, OVERLAP box {x1 - x0:.3f} x {y1 - y0:.3f} in {len(overlap)} shapes, "
             f"notch {x1 - top_x:.3f} x {y1 - east_y:.3f} um ({100 * share_x:.1f}% x {100 * share_y:.1f}%)")
    else:
        item("outline", False, "no obstruction on the OVERLAP layer")

    if notch:
        nx0, ny0, nx1, ny1 = notch

        def inside(rect):
            return min(rect[2], nx1) - max(rect[0], nx0) > TOLERANCE and min(rect[3], ny1) - max(rect[1], ny0) > TOLERANCE

        blocked = sorted({layer for layer, rects in layers.items() for rect in rects if inside(rect)})
        pins_in = sorted(name for name, rects in pins.items() for rect in rects if inside(rect))
        item("notch", not blocked and not pins_in and len(layers) > 1,
             f"{len(layers)} obstructed layers; inside the notch: obstructions on {blocked}, pins {pins_in[:5]}")

        def on_inner_edge(rect):
            west_edge = abs(rect[2] - nx0) < TOLERANCE and rect[1] >= ny0 - TOLERANCE
            south_edge = abs(rect[3] - ny0) < TOLERANCE and rect[0] >= nx0 - TOLERANCE
            return west_edge or south_edge

        observation = [name for name in pins if name.startswith("obs_")]
        off = [name for name in observation if not any(on_inner_edge(rect) for rect in pins[name])]
        item("obs_pins", len(observation) >= 50 and not off,
             f"{len(observation)} obs_ pins, {len(off)} off the notch's inner edges {off[:5]}")
    else:
        item("notch", False, "no notch without an OVERLAP outline")
        item("obs_pins", False, "no notch without an OVERLAP outline")

    print(f"check_lef: {failures} FAIL" if failures else "check_lef: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

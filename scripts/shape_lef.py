#!/usr/bin/env python3
"""Gives the abstract LEF of the block the L-shaped outline.

    shape_lef.py ABSTRACT.lef FINAL.def OUT.lef

OpenROAD writes the abstract with obstructions over the whole bounding box.
The block's LEF view keeps the bounding box as its SIZE, clips every
obstruction to the L read from the DEF's DIEAREA, and adds the L as an
obstruction on the OVERLAP layer, so that the notch stays free for the
tracker's cells and routes (specification, section on the floorplan). Pins
are copied unchanged. Stops with an error on anything it cannot read.
"""

import re
import sys


def die_polygon(def_path):
    """Returns the DIEAREA points of the DEF in microns."""
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not units or not area:
        raise SystemExit(f"shape_lef: no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 4:
        raise SystemExit(f"shape_lef: DIEAREA of {def_path} has {len(points)} points")
    return points


def l_rectangles(points):
    """Splits a rectilinear L (six vertices) into two rectangles."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise SystemExit(f"shape_lef: the die is not an L: {points}")
    x0, xm, x1 = xs
    y0, ym, y1 = ys
    corners = {(x0, y0), (x1, y0), (x0, y1), (x1, y1)}
    missing = corners - set(points)
    if len(missing) != 1:
        raise SystemExit(f"shape_lef: the die is not an L: {points}")
    mx, my = missing.pop()
    # Full-height part on the side away from the notch, and the rest.
    if mx == x1:
        tall = (x0, y0, xm, y1)
        short = (xm, y0, x1, ym) if my == y1 else (xm, ym, x1, y1)
    else:
        tall = (xm, y0, x1, y1)
        short = (x0, y0, xm, ym) if my == y1 else (x0, ym, xm, y1)
    return [tall, short]


def clip(rect, boxes):
    """Intersections of a rectangle with each box, empty ones dropped."""
    found = []
    for bx0, by0, bx1, by1 in boxes:
        x0, y0 = max(rect[0], bx0), max(rect[1], by0)
        x1, y1 = min(rect[2], bx1), min(rect[3], by1)
        if x1 > x0 and y1 > y0:
            found.append((x0, y0, x1, y1))
    return found


def rect_line(rect):
    return "      RECT %.3f %.3f %.3f %.3f ;\n" % rect


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    abstract, def_path, out = sys.argv[1:]
    lines = open(abstract).read().splitlines(keepends=True)
    outline = l_rectangles(die_polygon(def_path))

    result = []
    in_obs = False
    obs_seen = False
    layer = None
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            obs_seen = True
            result.append(line)
            continue
        if in_obs:
            if stripped == "END":
                result.append("    LAYER OVERLAP ;\n")
                result.extend(rect_line(rect) for rect in outline)
                result.append(line)
                in_obs = False
                continue
            match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
            if match:
                layer = match.group(1)
                result.append(line)
                continue
            match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
            if match:
                rect = tuple(float(value) for value in match.groups())
                result.extend(rect_line(piece) for piece in clip(rect, outline))
                continue
            raise SystemExit(f"shape_lef: unread line in OBS on layer {layer}: {stripped}")
        result.append(line)

    if not obs_seen:
        raise SystemExit(f"shape_lef: {abstract} has no OBS section")
    open(out, "w").write("".join(result))
    print(f"shape_lef: wrote {out}, outline {outline}")


if __name__ == "__main__":
    main()

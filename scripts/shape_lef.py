#!/usr/bin/env python3
"""Gives the abstract LEF of the block the L-shaped outline.

    shape_lef.py ABSTRACT.lef FINAL.def OUT.lef

OpenROAD writes the abstract with obstructions over the whole bounding box.
The block's LEF view keeps the bounding box as its SIZE, clips every
obstruction to the L read from the DEF's DIEAREA, and adds the L as an
obstruction on the OVERLAP layer, so that the notch stays free for the
tracker's cells and routes (specification, section on the floorplan).

The chip's grid reaches the supply pins from above. The obstruction on the
supply pins' layer is cut back from every supply pin shape by the layer's
wide-metal spacing, and layers above the pins that hold no shape of the
block are left unobstructed. Pins are copied unchanged. Stops with an error
on anything it cannot read.
"""

import re
import sys

# M9 spacing of the ASAP7 technology LEF for shapes wider than 1 um with a
# parallel run over 1.8 um, the case of the 1.6 um straps
SUPPLY_CLEARANCE = 1.0  # um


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


def subtract(rects, holes):
    """Pieces of the rectangles that no hole covers."""
    pieces = list(rects)
    for hx0, hy0, hx1, hy1 in holes:
        kept = []
        for x0, y0, x1, y1 in pieces:
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                kept.append((x0, y0, x1, y1))
                continue
            inner_x0, inner_x1 = max(x0, hx0), min(x1, hx1)
            for piece in ((x0, y0, inner_x0, y1), (inner_x1, y0, x1, y1),
                          (inner_x0, y0, inner_x1, hy0), (inner_x0, hy1, inner_x1, y1)):
                if piece[2] > piece[0] and piece[3] > piece[1]:
                    kept.append(piece)
        pieces = kept
    return pieces


def supply_shapes(lines):
    """Supply pin rectangles of the abstract, by layer."""
    shapes = {}
    text = "".join(lines)
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                if layer is None:
                    raise SystemExit(f"shape_lef: pin {name} has a RECT before its LAYER")
                shapes.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
    return shapes


def wired_text(def_path):
    """The DEF's VIAS, SPECIALNETS and NETS sections, where its layers are used."""
    text = open(def_path).read()
    sections = re.findall(r"^(?:VIAS|SPECIALNETS|NETS)\s+\d+\s*;.*?^END\s+(?:VIAS|SPECIALNETS|NETS)", text, re.S | re.M)
    if not sections:
        raise SystemExit(f"shape_lef: no VIAS, SPECIALNETS or NETS in {def_path}")
    return "\n".join(sections)


def rect_line(rect):
    return "      RECT %.3f %.3f %.3f %.3f ;\n" % rect


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    abstract, def_path, out = sys.argv[1:]
    lines = open(abstract).read().splitlines(keepends=True)
    outline = l_rectangles(die_polygon(def_path))

    # supply pin cut-outs
    supplies = supply_shapes(lines)
    if not supplies:
        raise SystemExit(f"shape_lef: {abstract} has no supply pins")
    holes = {layer: [(x0 - SUPPLY_CLEARANCE, y0 - SUPPLY_CLEARANCE, x1 + SUPPLY_CLEARANCE, y1 + SUPPLY_CLEARANCE)
                     for x0, y0, x1, y1 in rects] for layer, rects in supplies.items()}

    # Layers above the supply pins are freed only where the DEF has no wire,
    # via or via name on them, so a layer the block does use stays obstructed.
    obs_layers = []
    in_obs = False
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
        elif in_obs and line.strip() == "END":
            break
        elif in_obs:
            match = re.match(r"LAYER\s+(\S+)\s*;", line.strip())
            if match:
                obs_layers.append(match.group(1))
    top = max(obs_layers.index(layer) for layer in supplies if layer in obs_layers) if any(
        layer in obs_layers for layer in supplies) else None
    if top is None:
        raise SystemExit(f"shape_lef: no obstruction on the supply pins' layers {sorted(supplies)}")
    wired = wired_text(def_path)
    freed = [layer for layer in obs_layers[top + 1:] if layer != "OVERLAP"
             and not re.search(rf"\b\w*{re.escape(layer)}\b", wired)]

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
                if layer not in freed:
                    result.append(line)
                continue
            match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
            if match:
                if layer in freed:
                    continue
                rect = tuple(float(value) for value in match.groups())
                pieces = clip(rect, outline)
                if layer in holes:
                    pieces = subtract(pieces, holes[layer])
                result.extend(rect_line(piece) for piece in pieces)
                continue
            raise SystemExit(f"shape_lef: unread line in OBS on layer {layer}: {stripped}")
        result.append(line)

    if not obs_seen:
        raise SystemExit(f"shape_lef: {abstract} has no OBS section")
    header = "# Generated by make views (scripts/views.tcl, scripts/shape_lef.py) from the final database.\n"
    open(out, "w").write(header + "".join(result))
    cut = sum(len(rects) for rects in supplies.values())
    print(f"shape_lef: wrote {out}, outline {outline}, obstruction cut around {cut} supply pin shapes "
          f"on {sorted(supplies)}, no obstruction on {freed}")


if __name__ == "__main__":
    main()

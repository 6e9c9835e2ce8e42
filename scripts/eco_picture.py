# ===========================================================================
# eco_picture.py : cells added and removed by the release 1.2 ECO
# ===========================================================================

# Run as: openroad -python -no_splash scripts/eco_picture.py BASE_DB ECO_DB PNG
# Generated file: doc/images/eco.png is written by this script (make
# eco-picture). The upper panel shows the whole die, the lower one the area
# of the change. Exit 1 when no added cell is found or no picture is written.
import os
import sys

import numpy
import odb

from placement_picture import fill, frame, polygon_edges, polygon_fill, text, text_width, write_png

WIDTH = 1600
MARGIN = 20
GAP = 40
ZOOM_MARGIN = 4.0

BACKGROUND = (0, 0, 0)
CORE_FILL = (24, 24, 24)
BASE_CELL = (44, 48, 60)
MACRO = (34, 34, 34)
OUTLINE = (170, 170, 170)
TEXT = (230, 230, 230)
ADDED = (255, 70, 40)
ADDED_EDGE = (150, 30, 15)
REMOVED = (0, 200, 255)
CHANGED = (255, 220, 0)
ZOOM_FRAME = (255, 255, 255)


# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def corners(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def d_net(inst):
    pin = inst.findITerm("D")
    if pin is None or pin.getNet() is None:
        return None
    return pin.getNet().getName()


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def panel(window, width, outline, layers):
    left, bottom, right, top = window
    scale = (width - 2 * MARGIN) / (right - left)
    height = int(round((top - bottom) * scale)) + 2 * MARGIN
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def to_pixel(x, y):
        return (int(round(MARGIN + (x - left) * scale)),
                int(round(height - MARGIN - (y - bottom) * scale)))

    # Pixels are clamped to the canvas, because a negative index would wrap
    # around to the far side of the image.
    def clamp(x, y):
        return min(max(x, 0), width), min(max(y, 0), height)

    def to_box(box):
        x0, y0 = clamp(*to_pixel(box[0], box[3]))
        x1, y1 = clamp(*to_pixel(box[2], box[1]))
        return x0, y0, x1, y1

    outline_pixels = [clamp(*to_pixel(x, y)) for x, y in outline]
    polygon_fill(image, outline_pixels, CORE_FILL)

    # Layers, later ones on top
    for boxes, colour, edge in layers:
        for box in boxes:
            if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
                continue
            pixels = to_box(box)
            fill(image, pixels, colour)

            # A dark edge keeps neighbouring cells apart once they are wide enough to show it.
            if edge and scale > 10:
                frame(image, pixels, edge, 1)

    # Cells cut by the window spill into the margin, which is blanked again.
    polygon_edges(image, outline_pixels, OUTLINE)
    image[:MARGIN, :] = BACKGROUND
    image[height - MARGIN:, :] = BACKGROUND
    image[:, :MARGIN] = BACKGROUND
    image[:, width - MARGIN:] = BACKGROUND
    return image, to_pixel, to_box


def bounds(boxes):
    array = numpy.array(boxes)
    return (array[:, 0].min(), array[:, 1].min(), array[:, 2].max(), array[:, 3].max())


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        print("usage: openroad -python -no_splash scripts/eco_picture.py BASE_DB ECO_DB PNG")
        return 2
    base_path, eco_path, png = sys.argv[1:4]
    for path in (base_path, eco_path):
        if not os.path.exists(path):
            print(f"eco_picture: no database at {path}")
            return 1

    base = load(base_path)
    eco = load(eco_path)
    dbu = base.getDbUnitsPerMicron()
    if eco.getDbUnitsPerMicron() != dbu:
        print("eco_picture: the two databases differ in database units")
        return 1

    # Filler and decap cells are stripped and inserted again around the
    # patch, so they are left out of the comparison.
    def logic(block):
        return {inst.getName(): inst for inst in block.getInsts()
                if inst.getMaster().getType() != "CORE_SPACER"}

    base_cells = logic(base)
    eco_cells = logic(eco)

    # Comparison by instance name
    added, removed, changed, macros, kept = [], [], [], [], []
    for name, inst in eco_cells.items():
        if name not in base_cells:
            added.append(corners(inst, dbu))
    for name, inst in base_cells.items():
        box = corners(inst, dbu)
        if inst.getMaster().isBlock():
            macros.append(box)
        elif name not in eco_cells:
            removed.append(box)
        else:
            kept.append(box)
            if inst.getMaster().isSequential() and d_net(inst) != d_net(eco_cells[name]):
                changed.append(box)
    print(f"eco_picture: {len(base_cells)} cells in the base, {len(eco_cells)} in the ECO")
    print(f"eco_picture: {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} flip-flops with a new D net")
    if not added:
        print("eco_picture: no added cell found")
        return 1

    outline = [(point.getX() / dbu, point.getY() / dbu) for point in eco.getDieAreaPolygon().getPoints()]
    if outline[0] == outline[-1]:
        outline = outline[:-1]
    die = bounds([(x, y, x, y) for x, y in outline])

    # Area of the change
    changes = bounds(added + removed)
    zoom = (max(changes[0] - ZOOM_MARGIN, die[0]), max(changes[1] - ZOOM_MARGIN, die[1]),
            min(changes[2] + ZOOM_MARGIN, die[2]), min(changes[3] + ZOOM_MARGIN, die[3]))
    print("eco_picture: changed cells span x {:.2f} to {:.2f}, y {:.2f} to {:.2f} um".format(
        changes[0], changes[2], changes[1], changes[3]))
    print("eco_picture: detail of x {:.2f} to {:.2f}, y {:.2f} to {:.2f} um".format(
        zoom[0], zoom[2], zoom[1], zoom[3]))

    # Flip-flops with a new D net are drawn 0.3 um larger than the cell to
    # stay visible on the whole die.
    changed_marks = [(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3) for x0, y0, x1, y1 in changed]
    layers = [
        (kept, BASE_CELL, None),
        (macros, MACRO, None),
        (changed_marks, CHANGED, None),
        (removed, REMOVED, None),
        (added, ADDED, ADDED_EDGE),
    ]

    # Whole die
    whole, to_pixel, to_box = panel((die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2), WIDTH, outline, layers)
    for box in macros:
        frame(whole, to_box(box), OUTLINE, 1)
    frame(whole, to_box(zoom), ZOOM_FRAME, 2)
    inner = [(x, y) for x, y in outline if x not in (die[0], die[2]) and y not in (die[1], die[3])]
    if inner:
        left, top = to_pixel(inner[0][0], die[3])
        left += 24
        top += 4
    else:
        left, top = WIDTH - 480, MARGIN + 4
    text(whole, left, top, "tvu release 1.2 ECO", 3)
    row = top + 36
    for label, colour in [
        (f"added cell ({len(added)})", ADDED),
        (f"removed cell, base place ({len(removed)})", REMOVED),
        (f"flip-flop with new D net ({len(changed)})", CHANGED),
        ("base cell", BASE_CELL),
        ("SRAM macro", MACRO),
    ]:
        fill(whole, (left, row, left + 22, row + 14), colour)
        if colour == MACRO:
            frame(whole, (left, row, left + 22, row + 14), OUTLINE, 1)
        text(whole, left + 32, row, label)
        row += 22
    text(whole, left, row + 6, f"base {os.path.basename(os.path.dirname(base_path))}/"
                               f"{os.path.basename(base_path)}")
    text(whole, left, row + 28, f"ECO  {os.path.basename(os.path.dirname(eco_path))}/"
                                f"{os.path.basename(eco_path)}")

    # Detail
    detail, _, to_box = panel(zoom, WIDTH, outline, layers)
    for box in macros:
        if box[2] > zoom[0] and box[0] < zoom[2] and box[3] > zoom[1] and box[1] < zoom[3]:
            frame(detail, to_box(box), OUTLINE, 1)
    caption = "detail x {:.1f} to {:.1f} um, y {:.1f} to {:.1f} um".format(zoom[0], zoom[2], zoom[1], zoom[3])
    banner = numpy.zeros((GAP, WIDTH, 3), dtype=numpy.uint8)
    text(banner, MARGIN, (GAP - 14) // 2, caption)
    frame(detail, (MARGIN, MARGIN, WIDTH - MARGIN, detail.shape[0] - MARGIN), ZOOM_FRAME, 2)
    image = numpy.concatenate([whole, banner, detail])

    title = os.path.basename(eco_path)
    try:
        write_png(png, image, {
            "Title": f"tvu release 1.2 ECO, {title}",
            "Comment": f"Generated by scripts/eco_picture.py from {os.path.basename(base_path)} and {title}",
        })
    except OSError as error:
        print(f"eco_picture: {error}")
        return 1
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        print(f"eco_picture: no picture written to {png}")
        return 1
    print(f"eco_picture: wrote {png}, {image.shape[1]} x {image.shape[0]} pixels, "
          f"{os.path.getsize(png)} bytes")
    return 0


# openroad -python reports SystemExit as an error and exits 1 whatever its
# code, so the code is passed with os._exit after the output is flushed.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)

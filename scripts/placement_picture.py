# ===========================================================================
# placement_picture.py : placed cells of the block coloured by unit
# ===========================================================================

# Run as: openroad -python -no_splash scripts/placement_picture.py PLACED_DB PNG
# The PNG is drawn with NumPy and written with zlib, because the Python inside
# OpenROAD has no plotting package. The legend uses the small bitmap font below.
# Prints each unit's cell count, centroid and bounding box in um.
import os
import re
import struct
import sys
import zlib

import numpy
import odb

WIDTH = 1600
MARGIN = 20

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

LANES = 6
BANKS = LANES + 1

# legend, centroid label, instance-name pattern, colour; the first match wins
# The flat instance names keep the netlist's escaped brackets (lanes\[0\].unit/...).
UNITS = [(f"lane {lane} (L{lane})", f"L{lane}", rf"lanes\\\[{lane}\\\]\.", colour)
         for lane, colour in enumerate([
             (50, 110, 255),
             (0, 190, 255),
             (0, 225, 200),
             (40, 190, 80),
             (150, 225, 40),
             (120, 160, 200),
         ])] + [
    (f"bank logic (SRAMs B0 to B{BANKS - 1})", None, r"banks\\\[\d+\\\]\.", (235, 235, 235)),
    ("tree (T)",                       "T",  r"tree/",     (255, 150, 0)),
    ("solver (S)",                     "S",  r"solver/",   (235, 40, 40)),
    ("sequencer (Q)",                  "Q",  r"seq/",      (250, 225, 0)),
    ("FIFO / output (O)",              "O",  r"out/",      (185, 95, 255)),
    ("obs_in (I)",                     "I",  r"obs_in/",   (255, 90, 190)),
    ("pose_in (P)",                    "P",  r"pose_in/",  (255, 175, 215)),
    ("apb (A)",                        "A",  r"apb/",      (200, 60, 120)),
    ("cfg_sync (C)",                   "C",  r"cfg_sync/", (255, 200, 150)),
    ("top level, taps, buffers, ties", None, r"",          (85, 85, 85)),
]

BACKGROUND = (0, 0, 0)
CORE_FILL = (24, 24, 24)
OUTLINE = (170, 170, 170)
TEXT = (230, 230, 230)

# ---------------------------------------------------------------------------
# Font, 5 x 7 with two descender rows, one hex digit pair per row
# ---------------------------------------------------------------------------

GLYPHS = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", "[": "0e 08 08 08 08 08 0e",
    "]": "0e 02 02 02 02 02 0e", "/": "00 01 02 04 08 10 00", "-": "00 00 00 1f 00 00 00",
    "_": "00 00 00 00 00 00 1f", ":": "00 0c 0c 00 0c 0c 00", "+": "00 04 04 1f 04 04 00",
    "=": "00 00 1f 00 1f 00 00", "%": "18 19 02 04 08 13 03",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 00 0f 11 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 11 11 1e 10 10", "q": "00 00 0f 11 11 11 0f 01 01",
    "r": "00 00 16 19 10 10 10", "s": "00 00 0f 10 0e 01 1e", "t": "08 08 1c 08 08 09 06",
    "u": "00 00 11 11 11 13 0d", "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a",
    "x": "00 00 11 0a 04 0a 11", "y": "00 00 11 11 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
}


def text(image, x, y, string, scale=2, colour=TEXT):
    for char in string:
        for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "]).split()):
            value = int(bits, 16)
            for column in range(5):
                if value & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale
    return x


def text_width(string, scale=2):
    return len(string) * 6 * scale


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def fill(image, box, colour):
    x0, y0, x1, y1 = box
    image[max(y0, 0):max(y1, y0 + 1), max(x0, 0):max(x1, x0 + 1)] = colour


def frame(image, box, colour, thickness=2):
    x0, y0, x1, y1 = box
    fill(image, (x0, y0, x1, y0 + thickness), colour)
    fill(image, (x0, y1 - thickness, x1, y1), colour)
    fill(image, (x0, y0, x0 + thickness, y1), colour)
    fill(image, (x1 - thickness, y0, x1, y1), colour)


def polygon_edges(image, points, colour, thickness=2):
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        fill(image, (min(xa, xb), min(ya, yb), max(xa, xb) + thickness, max(ya, yb) + thickness), colour)


def polygon_fill(image, points, colour):
    # rectilinear polygon, filled by the even-odd rule along each row
    verticals = [(xa, min(ya, yb), max(ya, yb))
                 for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]) if xa == xb]
    top = min(y for _, y in points)
    bottom = max(y for _, y in points)
    for y in range(top, bottom):
        crossings = sorted(x for x, low, high in verticals if low <= y < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            image[y, left:right] = colour


def marker(image, x, y, label, size=8):
    fill(image, (x - size - 2, y - 3, x + size + 3, y + 4), BACKGROUND)
    fill(image, (x - 3, y - size - 2, x + 4, y + size + 3), BACKGROUND)
    fill(image, (x - size, y - 1, x + size + 1, y + 2), TEXT)
    fill(image, (x - 1, y - size, x + 2, y + size + 1), TEXT)
    left, top = x + 8, y - 24
    fill(image, (left - 2, top - 2, left + text_width(label) + 1, top + 16), BACKGROUND)
    text(image, left, top, label)


def write_png(path, image, notes):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    stream = b"\x89PNG\r\n\x1a\n"
    stream += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        stream += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
    stream += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    stream += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(stream)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -no_splash scripts/placement_picture.py PLACED_DB PNG")
        return 2
    database_path, png = sys.argv[1], sys.argv[2]
    if not os.path.exists(database_path):
        print(f"placement_picture: no database at {database_path}")
        return 1

    # Database
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    outline = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    if outline[0] == outline[-1]:
        outline = outline[:-1]
    die_left = min(x for x, _ in outline)
    die_right = max(x for x, _ in outline)
    die_bottom = min(y for _, y in outline)
    die_top = max(y for _, y in outline)

    # The inner corner of the L is its one vertex off the bounding box.
    inner = [(x, y) for x, y in outline
             if x not in (die_left, die_right) and y not in (die_bottom, die_top)]

    # Cells by unit
    patterns = [re.compile(pattern) for _, _, pattern, _ in UNITS]
    boxes = [[] for _ in UNITS]
    macros = []
    for inst in block.getInsts():
        box = inst.getBBox()
        corners = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if inst.getMaster().isBlock():
            macros.append((inst.getName(), corners))
            continue
        name = inst.getName()
        index = next(number for number, pattern in enumerate(patterns) if pattern.match(name))
        boxes[index].append(corners)

    # Scale and canvas
    scale = (WIDTH - 2 * MARGIN) / (die_right - die_left)
    height = int(round((die_top - die_bottom) * scale)) + 2 * MARGIN
    image = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def to_pixel(x, y):
        return (int(round(MARGIN + (x - die_left) * scale)),
                int(round(height - MARGIN - (y - die_bottom) * scale)))

    def to_box(corners):
        left, top = to_pixel(corners[0], corners[3])
        right, bottom = to_pixel(corners[2], corners[1])
        return left, top, right, bottom

    outline_pixels = [to_pixel(x, y) for x, y in outline]
    polygon_fill(image, outline_pixels, CORE_FILL)

    # Cells, the rest first so that the units sit on top
    for index in [len(UNITS) - 1] + list(range(len(UNITS) - 1)):
        for corners in boxes[index]:
            fill(image, to_box(corners), UNITS[index][3])

    # Macros, labelled by bank
    for name, corners in sorted(macros):
        box = to_box(corners)
        fill(image, box, CORE_FILL)
        frame(image, box, TEXT)
        bank = re.search(r"banks\\\[(\d+)\\\]", name)
        label = f"B{bank.group(1)}" if bank else "M"
        text(image, (box[0] + box[2] - text_width(label)) // 2, (box[1] + box[3]) // 2 - 7, label)

    polygon_edges(image, outline_pixels, OUTLINE)

    # Centroids and report
    print(f"{'unit':<32}{'cells':>7}{'centroid x':>12}{'y':>9}"
          f"{'box x0':>10}{'y0':>9}{'x1':>9}{'y1':>9}")
    for (legend, label, _, _), cells in zip(UNITS, boxes):
        if not cells:
            print(f"{legend:<32}{0:>7}")
            continue
        cells = numpy.array(cells)
        centre_x = (cells[:, 0] + cells[:, 2]).mean() / 2
        centre_y = (cells[:, 1] + cells[:, 3]).mean() / 2
        print(f"{legend:<32}{len(cells):>7}{centre_x:>12.2f}{centre_y:>9.2f}"
              f"{cells[:, 0].min():>10.2f}{cells[:, 1].min():>9.2f}"
              f"{cells[:, 2].max():>9.2f}{cells[:, 3].max():>9.2f}")
        if label:
            marker(image, *to_pixel(centre_x, centre_y), label)
    for x, y in inner:
        print(f"inner corner at ({x:.3f}, {y:.3f}) um")

    # Legend, in the notch when there is one
    if inner:
        left, top = to_pixel(inner[0][0], die_top)
        left += 24
        top += 4
    else:
        left, top = WIDTH - 420, MARGIN + 4
    title = os.path.basename(database_path)
    text(image, left, top, f"tvu placement, {title}", 3)
    row = top + 36
    for legend, _, _, colour in UNITS:
        fill(image, (left, row, left + 22, row + 14), colour)
        text(image, left + 32, row, legend)
        row += 22
    text(image, left, row + 6, "+ cell centroid of a unit")

    write_png(png, image, {
        "Title": f"tvu placement by unit, {title}",
        "Comment": f"Generated by scripts/placement_picture.py from {title}",
    })
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        print(f"placement_picture: no picture written to {png}")
        return 1
    print(f"placement_picture: wrote {png}, {WIDTH} x {height} pixels")
    return 0


# openroad -python reports SystemExit as an error and exits 1 whatever its
# code, so the code is passed with os._exit after the output is flushed.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)

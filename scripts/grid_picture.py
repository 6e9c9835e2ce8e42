#!/usr/bin/env python3
# ===========================================================================
# grid_picture.py : M8 and M9 supply straps of the final GDS
# ===========================================================================

"""Usage: $PYTHON_EXE scripts/grid_picture.py GDS WHOLE_PNG DETAIL_PNG X0 Y0 X1 Y1

Generated files: doc/images/grid.png (the whole die) and
doc/images/grid_detail.png (the box X0 Y0 X1 Y1 in um) are written by this
script (make grid-picture). Exit 1 when a picture is not written or when
the GDS holds no M8 or no M9 shape.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600

# ASAP7 GDS layer numbers (the platform's layer map) and colours
WHOLE_LAYERS = [
    ("M8", 80, 0x30a0ff),
    ("M9", 90, 0xd03030),
    ("die", 235, 0x808080),
]
DETAIL_LAYERS = [
    ("M7", 70, 0x207020),
    ("M8", 80, 0x30a0ff),
    ("V8", 85, 0xffffff),
    ("M9", 90, 0xd03030),
]


def draw(gds, png, layers, box):
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.clear_layers()
    for name, number, colour in layers:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name in ("die", "M9") else 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("background-color", "#000000")
    view.max_hier()
    if box is None:
        box = view.cellview(0).layout().top_cell().dbbox().enlarged(2.0, 2.0)
    view.zoom_box(box)
    height = int(WIDTH * box.height() / box.width())
    view.save_image(png, WIDTH, height)
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        print(f"grid_picture: no picture written to {png}")
        return False
    print(f"grid_picture: wrote {png}, {WIDTH} x {height} pixels")
    return True


def main():
    if len(sys.argv) != 8:
        print(__doc__)
        return 2
    gds, whole, detail = sys.argv[1:4]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])
    if not os.path.exists(gds):
        print(f"grid_picture: no GDS at {gds}")
        return 1

    # straps on both layers, counted on the flat layout
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    for name, number in (("M8", 80), ("M9", 90)):
        region = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        area = region.merged().area() * layout.dbu * layout.dbu
        print(f"grid_picture: {name} holds {area:.1f} um2 of metal")
        if region.is_empty():
            print(f"grid_picture: the GDS holds no {name} shape")
            return 1

    ok = draw(gds, whole, WHOLE_LAYERS, None)
    ok = draw(gds, detail, DETAIL_LAYERS, db.DBox(x0, y0, x1, y1)) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

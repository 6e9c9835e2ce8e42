#!/usr/bin/env python3
"""Draws the layout picture of the README from the final GDS.

    $PYTHON_EXE scripts/picture.py 6_final.gds doc/images/routed.png

Generated file: doc/images/routed.png is written by this script (make
picture). M3 to M7 and the SRAMs are shown; the supply layers M8 and M9,
fill and the cells' inner layers are left out, so that the banks, the
routing and the empty notch stand out. Exit 1 when no picture is written.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600

# ASAP7 GDS layer numbers (the platform's layer map) and colours.
LAYERS = [
    ("M3", 30, 0x20b020),
    ("M4", 40, 0xe0a000),
    ("M5", 50, 0xd03030),
    ("M6", 60, 0x9040c0),
    ("M7", 70, 0x00a0a0),
    ("die", 235, 0x808080),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    gds, png = sys.argv[1], sys.argv[2]
    if not os.path.exists(gds):
        print(f"picture: no GDS at {gds}")
        return 1
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.clear_layers()
    for name, number, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name != "die" else 1
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("background-color", "#000000")
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox().enlarged(2.0, 2.0)
    view.zoom_box(box)
    height = int(WIDTH * box.height() / box.width())
    view.save_image(png, WIDTH, height)
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        print(f"picture: no picture written to {png}")
        return 1
    print(f"picture: wrote {png}, {WIDTH} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Draw the metal and via shapes that differ between two GDS files of the block, over a window, to a PNG."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
LAYER_PROPERTIES = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.lyp")

# drawing layers of Metal1 to Metal5 and Via1 to Via4, and the cell outlines for orientation
LAYERS = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
OUTLINE = (189, 4)


def flat_region(layout, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    top = layout.top_cells()[0]
    region = db.Region(top.begin_shapes_rec_touching(index, window))
    return region & db.Region(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="um from the die origin")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    base = db.Layout()
    base.read(arguments.base)
    changed = db.Layout()
    changed.read(arguments.changed)
    window = db.DBox(*arguments.window).to_itype(changed.dbu)

    picture = db.Layout()
    picture.dbu = changed.dbu
    top = picture.create_cell("patch")
    shapes = 0
    for layer in LAYERS:
        difference = flat_region(base, layer, window) ^ flat_region(changed, layer, window)
        shapes += difference.count()
        top.shapes(picture.layer(*layer)).insert(difference)
    outline = changed.find_layer(*OUTLINE)
    if outline is not None:
        cells = db.Region(changed.top_cells()[0].begin_shapes_rec_touching(outline, window)) & db.Region(window)
        top.shapes(picture.layer(*OUTLINE)).insert(cells)
    top.shapes(picture.layer(*OUTLINE)).insert(window)
    if shapes == 0:
        print("patch picture: no shape differs in the window")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    view.load_layer_props(LAYER_PROPERTIES)
    view.max_hier()
    view.zoom_box(db.DBox(*arguments.window))
    height = max(1, round(arguments.width * window.height() / window.width()))
    view.save_image(arguments.png, arguments.width, height)
    print("patch picture: %d differing shapes, wrote %s" % (shapes, arguments.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())

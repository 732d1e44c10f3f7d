#!/usr/bin/env python3
"""Picture of marked boxes over the die: macros, cells (such as spares) and wires.

  box_picture.py FINAL.gds BOXES.tsv OUT.png
"""

import sys

import klayout.db as db
import klayout.lay as lay

MARKS = {"macro": (900, 0xc8c8c8), "wire": (901, 0x3070ff), "cell": (902, 0xff2020)}


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(argv[1], True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in MARKS.items()}
    counts = dict.fromkeys(MARKS, 0)
    with open(argv[2]) as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith("kind"):
        sys.exit(f"{argv[2]}: not a boxes file")
    for line in lines[1:]:
        if not line.strip():
            continue
        kind, _, x0, y0, x1, y1 = line.split("\t")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "cell":
            # A cell is about one pixel wide at this size, so it is marked
            # by a square of 2 um around its centre.
            box = db.DBox(box.center().x - 1, box.center().y - 1, box.center().x + 1, box.center().y + 1)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if not counts["cell"]:
        sys.exit(f"{argv[2]}: no new cells")

    # Cells first, so that they are drawn over the wires and macros.
    view.clear_layers()
    for kind in ("cell", "wire", "macro"):
        number, colour = MARKS[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(top.dbbox())
    view.save_image(argv[3], 600, 380)
    print(f"eco picture: {counts['cell']} cells, {counts['wire']} wire shapes, {counts['macro']} macros")


if __name__ == "__main__":
    main(sys.argv)

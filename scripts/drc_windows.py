#!/usr/bin/env python3
"""Which windows of the die sign-off's sampled DRC ran on.

  drc_windows.py [--eco BOXES.tsv] DIE_WIDTH DIE_HEIGHT COLUMNS ROWS DRC_FOLDER...

Each folder holds the window*.gds clips of one drc run. A clip keeps the
shapes around its window, so its window is the grid cell under the median
centre of its layers' extents, leaving out layers that run across the die.
With --eco, the windows that hold an ECO's cells and wires (the boxes file
of flow/eco_boxes.tcl) are counted, and those that no run checked listed.
"""

import glob
import os
import statistics
import sys

import klayout.db as db


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x, centres_y = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 30 or box.height() > 30:
            continue
        centres_x.append(box.center().x)
        centres_y.append(box.center().y)
    if not centres_x:
        sys.exit(f"{path}: no layer is clipped to a window")
    column = int(statistics.median(centres_x) / (width / columns))
    row = int(statistics.median(centres_y) / (height / rows))
    return min(column, columns - 1), min(row, rows - 1)


def eco_windows(path, width, height, columns, rows):
    windows = set()
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("kind"):
        sys.exit(f"{path}: not a boxes file")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{path}: unparsed line '{line}'")
        if fields[0] == "macro":
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        first_column, last_column = int(x0 / (width / columns)), int(x1 / (width / columns))
        first_row, last_row = int(y0 / (height / rows)), int(y1 / (height / rows))
        for column in range(first_column, min(last_column, columns - 1) + 1):
            for row in range(first_row, min(last_row, rows - 1) + 1):
                windows.add((column, row))
    if not windows:
        sys.exit(f"{path}: no boxes")
    return windows


def main(argv):
    eco = None
    if len(argv) > 2 and argv[1] == "--eco":
        eco, argv = argv[2], argv[:1] + argv[3:]
    if len(argv) < 6:
        sys.exit(__doc__)
    width, height = float(argv[1]), float(argv[2])
    columns, rows = int(argv[3]), int(argv[4])
    seen = set()
    for folder in argv[5:]:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            sys.exit(f"{folder}: no window clips")
        windows = {window_of(path, width, height, columns, rows) for path in clips}
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows, {len(windows - seen)} not drawn before")
        seen |= windows
    print(f"all: {len(seen)} distinct windows of {columns * rows}")
    if eco:
        touched = eco_windows(eco, width, height, columns, rows)
        checked = touched & seen
        print(f"eco: {len(touched)} windows hold the ECO's cells and rerouted wires, {len(checked)} of them checked")
        print("eco unchecked (column, row): " + " ".join(f"({c},{r})" for c, r in sorted(touched - seen)))


if __name__ == "__main__":
    main(sys.argv)

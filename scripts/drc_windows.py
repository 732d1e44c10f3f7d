#!/usr/bin/env python3
"""Which windows of the die sign-off's sampled DRC ran on.

  drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS DRC_FOLDER...

Each folder holds the window*.gds clips of one drc run. A clip keeps the
shapes around its window, so its window is the grid cell under the median
centre of its layers' extents, leaving out layers that run across the die.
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


def main(argv):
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


if __name__ == "__main__":
    main(sys.argv)

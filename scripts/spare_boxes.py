#!/usr/bin/env python3
"""Boxes of the spare cells, for the picture of the spare groups.

  spare_boxes.py SPARES.tsv FINAL.def OUT.tsv MACRO.lef...

SPARES.tsv is the spare stage's list (reports/spares.tsv). Each cell is
written as a box of its place, and each macro of the DEF as its outline,
in the format of flow/box_picture.py.
"""

import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_boxes(def_path, sizes):
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height))
    return boxes


def main(argv):
    if len(argv) < 5:
        raise SystemExit(__doc__)
    rows = [line.rstrip("\n").split("\t") for line in open(argv[1]) if line.strip()]
    if not rows:
        raise SystemExit(f"{argv[1]}: empty")
    header, rows = rows[0], rows[1:]
    if header[:5] != ["group", "instance", "cell", "x_um", "y_um"]:
        raise SystemExit(f"{argv[1]}: not a spare list")
    if not rows:
        raise SystemExit(f"{argv[1]}: no spare cells")
    macros = macro_boxes(argv[2], macro_sizes(argv[4:]))
    if not macros:
        raise SystemExit(f"{argv[2]}: no macro")
    with open(argv[3], "w") as handle:
        handle.write("kind\tname\tx0\ty0\tx1\ty1\n")
        for name, x0, y0, x1, y1 in macros:
            handle.write(f"macro\t{name}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
        for row in rows:
            x, y = float(row[3]), float(row[4])
            handle.write(f"cell\t{row[1]}\t{x:.3f}\t{y:.3f}\t{x + 0.5:.3f}\t{y + 0.27:.3f}\n")
    print(f"spare boxes: {len(rows)} cells, {len(macros)} macros")


if __name__ == "__main__":
    main(sys.argv)

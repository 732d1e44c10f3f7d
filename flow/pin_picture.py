#!/usr/bin/env python3
"""Picture of the signal pins along each edge, from a DEF.

  pin_picture.py FINAL.def OUT.png

Each edge is drawn as one row, west to east for the north and south edges
and south to north for the east edge, with each pin a tick in its
interface's colour, shaded from bit 0 (dark) to the last bit (light), so
that a bus out of index order shows as broken shading.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Stretches of edge (um) and the row each is drawn in.
ROWS = [("north", 0.0, 107.0), ("east", 0.0, 43.0), ("south", 0.0, 101.0)]
ROW_PITCH = 9.0
TICK_WIDTH = 0.12
TICK_LENGTH = 3.0
GROUP_COLOURS = {
    "s_axi_ar": 0x1f77b4, "s_axi_aw": 0xff7f0e, "s_axi_b": 0x2ca02c, "s_axi_r": 0xd62728,
    "s_axi_w": 0x9467bd, "irq": 0x8c564b, "scan": 0xe377c2, "ext": 0x17becf, "llr": 0xbcbd22,
    "fe": 0x7f7f7f, "clock": 0x000000,
}


def group_of(name):
    for prefix in ("s_axi_ar", "s_axi_aw", "s_axi_b", "s_axi_r", "s_axi_w"):
        if name.startswith(prefix):
            return prefix
    for prefix in ("irq", "scan", "ext", "llr", "fe"):
        if name.startswith(prefix):
            return prefix
    return "clock"


def shade(colour, fraction):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(value + (255 - value) * 0.7 * fraction) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for match in re.finditer(r"- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL.*?(?:PLACED|FIXED) \( (\d+) (\d+) \)",
                             section, re.S):
        pins.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    if not die or not pins:
        sys.exit(f"{path}: no die or no signal pins")
    return int(die.group(1)) / units, int(die.group(2)) / units, pins


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    die_width, die_height, pins = read_pins(argv[1])

    # BUS WIDTHS
    widths = {}
    for name, _, _ in pins:
        match = re.match(r"(\S+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pins")
    colours = {}
    frame = layout.layer(1, 0)
    text_layer = layout.layer(2, 0)
    drawn = 0
    for row, (edge, low, high) in enumerate(ROWS):
        y = -row * ROW_PITCH
        top.shapes(frame).insert(db.DBox(0, y - 0.05, high - low, y + 0.05))
        top.shapes(text_layer).insert(db.DText(f"{edge} edge, {low:.0f} to {high:.0f} um", 0, y + TICK_LENGTH + 1.2))
        groups = {}
        for name, x, y_pin in pins:
            along = {"north": x if y_pin > die_height / 2 else None,
                     "south": x if y_pin < die_height / 2 else None,
                     "east": y_pin if x > die_width / 2 else None}[edge]
            if along is None or not low <= along <= high:
                continue
            match = re.match(r"(\S+)\[(\d+)\]$", name)
            fraction = int(match.group(2)) / max(1, widths[match.group(1)] - 1) if match else 0.0
            colour = shade(GROUP_COLOURS[group_of(name)], fraction)
            if colour not in colours:
                colours[colour] = layout.layer(100 + len(colours), 0)
            position = along - low
            top.shapes(colours[colour]).insert(
                db.DBox(position - TICK_WIDTH / 2, y, position + TICK_WIDTH / 2, y + TICK_LENGTH))
            groups.setdefault(group_of(name), []).append(position)
            drawn += 1
        for number, (group, positions) in enumerate(sorted(groups.items(), key=lambda item: min(item[1]))):
            top.shapes(text_layer).insert(db.DText(group, min(positions), y - 1.0 - 1.3 * (number % 2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.3")
    index = view.show_layout(layout, True)
    view.clear_layers()
    for colour, layer_index in list(colours.items()) + [(0x606060, frame), (0x000000, text_layer)]:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(top.dbbox().enlarged(1.0, 1.0))
    view.save_image(argv[2], 1400, 480)
    print(f"pin picture: {drawn} pins drawn")


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3

import sys

# OUTLINE
MARGIN = 2.16
CORE_WIDTH = 1844 * 2 * 0.054
CORE_HEIGHT = 460 * 0.270
DIE_WIDTH = round(CORE_WIDTH + 2 * MARGIN, 3)
DIE_HEIGHT = round(CORE_HEIGHT + 2 * MARGIN, 3)
CORE_RIGHT = MARGIN + CORE_WIDTH
CORE_TOP = MARGIN + CORE_HEIGHT

# MACRO COLUMNS
SAMPLE_WIDTH = 16.72
SAMPLE_HEIGHT = 84.0
WEIGHT_WIDTH = 33.25
CHANNEL = 16.0
CLOCK_CORNER = 16.2
ESCAPE = 12.0
MOUTH_0 = MARGIN + CLOCK_CORNER + SAMPLE_WIDTH
MOUTH_1 = MOUTH_0 + 2 * SAMPLE_WIDTH + CHANNEL
EXT_BOTTOM = CORE_TOP - SAMPLE_HEIGHT
WEIGHT_WEST = CORE_RIGHT - 2 * SAMPLE_WIDTH - CHANNEL - WEIGHT_WIDTH
NORTH_END = WEIGHT_WEST - ESCAPE
LLR_TOP = MARGIN + 12.0

# PIN GRID
# M4 and M5 tracks are 0.048 um apart from 0.012 um. A pin on every fifth
# track is clear of the M5 core straps (0.12 um wide, every 2.16 um from
# 3.24 um), which block tracks 21 to 24 of each 45.
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
TRACKS_PER_SLOT = 5
SLOT = TRACKS_PER_SLOT * TRACK_PITCH
PIN_WIDTH = 0.024
PIN_DEPTH = 0.084
INTERFACE_GAP = 4
CHANNEL_GAP = 1

# SUPPLY STRAPS
STRAP_WIDTH = 0.64
STRAP_PITCH = 17.28
STRAP_OFFSETS = {"VSS": MARGIN + 4.32, "VDD": MARGIN + 4.32 + STRAP_WIDTH + 8.0}


def bus(name, width, descending=False):
    bits = [f"{name}[{bit}]" for bit in range(width)]
    return bits[::-1] if descending else bits


def slot_position(slot):
    return round(TRACK_OFFSET + slot * SLOT, 3)


def first_slot_at_or_above(position):
    slot = int((position - TRACK_OFFSET) // SLOT)
    while slot_position(slot) < position - 1e-9:
        slot += 1
    return slot


def lay_out(groups, gaps):
    """Relative slots of a row of pin groups, with the given empty slots between them."""
    slots = []
    slot = 0
    for index, group in enumerate(groups):
        if index:
            slot += gaps[index - 1] + 1
        for position, name in enumerate(group):
            slots.append((slot, name))
            if position < len(group) - 1:
                slot += 1
    return slots


def centred(groups, gaps, low, high):
    """Slots of a row of groups centred between two positions."""
    row = lay_out(groups, gaps)
    span = row[-1][0] * SLOT
    start = first_slot_at_or_above((low + high - span) / 2)
    if slot_position(start + row[-1][0]) > high:
        sys.exit(f"pin map: {len(row)} pins do not fit between {low:.3f} and {high:.3f} um")
    return [(start + slot, name) for slot, name in row]


def ending_at(groups, gaps, high, low):
    """Slots of a row of groups whose last pin is the last slot at or below high."""
    row = lay_out(groups, gaps)
    end = first_slot_at_or_above(high)
    if slot_position(end) > high:
        end -= 1
    start = end - row[-1][0]
    if slot_position(start) < low:
        sys.exit(f"pin map: {len(row)} pins do not fit between {low:.3f} and {high:.3f} um")
    return [(start + slot, name) for slot, name in row]


# SOUTH EDGE
# Clocks with their resets in the clock entry corner, towards its east end.
# At each channel mouth the start or valid flag comes first, then the
# position's A and B samples from bit 0 eastwards.
south = ending_at([["clk", "rst_n"], ["axi_clk", "axi_rst_n"]], [INTERFACE_GAP],
                  MARGIN + CLOCK_CORNER - 1.4, MARGIN)
south += centred([["fe_valid"] + bus("fe_data", 12)], [], MOUTH_0, MOUTH_0 + CHANNEL)
south += centred([["fe_sector_start"] + [f"fe_data[{bit}]" for bit in range(12, 24)]], [],
                 MOUTH_1, MOUTH_1 + CHANNEL)

# EAST EDGE
# Bits rise northwards with bit 0 southmost, and the handshake sits at the
# north end, facing the extrinsic SRAMs' control pins. Bit 107 is then next
# to the lowest data pin of both flipped SRAMs.
east = centred([bus("llr_data", 6) + ["llr_last", "llr_valid"]], [], MARGIN, LLR_TOP)
east += centred([bus("ext_data", 108) + ["ext_ready", "ext_valid"]], [], LLR_TOP, EXT_BOTTOM)

# NORTH EDGE
# Scan, then the interrupt, then the AXI channels, with the write data channel
# at the east end beside the weight store that it also feeds. Each channel
# has its handshake on the west and its payload from bit 0 eastwards.
scan = [["scan_en"] + bus("scan_in", 8), bus("scan_out", 8)]
axi = [
    ["s_axi_arvalid", "s_axi_arready"] + bus("s_axi_araddr", 12),
    ["s_axi_awvalid", "s_axi_awready"] + bus("s_axi_awaddr", 12),
    ["s_axi_bvalid", "s_axi_bready"] + bus("s_axi_bresp", 2),
    ["s_axi_rvalid", "s_axi_rready"] + bus("s_axi_rresp", 2) + bus("s_axi_rdata", 32),
    ["s_axi_wvalid", "s_axi_wready"] + bus("s_axi_wdata", 32) + bus("s_axi_wstrb", 4),
]
north = ending_at(scan + [["irq"]] + axi,
                  [CHANNEL_GAP, INTERFACE_GAP, INTERFACE_GAP] + [CHANNEL_GAP] * 4,
                  NORTH_END - 0.6, MARGIN)

# TABLE
rows = []
for slot, name in south:
    rows.append((name, "south", "M5", slot_position(slot), PIN_DEPTH / 2, PIN_WIDTH, PIN_DEPTH))
for slot, name in north:
    rows.append((name, "north", "M5", slot_position(slot), DIE_HEIGHT - PIN_DEPTH / 2, PIN_WIDTH, PIN_DEPTH))
for slot, name in east:
    rows.append((name, "east", "M4", DIE_WIDTH - PIN_DEPTH / 2, slot_position(slot), PIN_DEPTH, PIN_WIDTH))

names = [row[0] for row in rows]
if len(names) != len(set(names)):
    sys.exit("pin map: a pin is placed twice")

with open(sys.argv[1] if len(sys.argv) > 1 else "flow/pin_map.tsv", "w") as table:
    table.write("# Generated by scripts/pin_map.py. Positions are pin centres in um from the\n")
    table.write("# die's south-west corner. Straps give the first strap's centre.\n")
    table.write("kind\tname\tedge\tlayer\tx\ty\twidth\theight\n")
    for name, edge, layer, x, y, width, height in rows:
        table.write(f"pin\t{name}\t{edge}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}\n")
    table.write("kind\tnet\tdirection\tlayer\toffset\tpitch\twidth\tcount\n")
    for layer, direction, extent in (("M8", "horizontal", CORE_TOP), ("M9", "vertical", CORE_RIGHT)):
        for net, offset in STRAP_OFFSETS.items():
            count = int((extent - STRAP_WIDTH / 2 - offset) // STRAP_PITCH) + 1
            table.write(f"strap\t{net}\t{direction}\t{layer}\t{offset:.3f}\t{STRAP_PITCH:.3f}\t{STRAP_WIDTH:.3f}\t{count}\n")

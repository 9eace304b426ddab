#!/usr/bin/env python3
# ============================================================================
# reference.py
# Pin table and floorplan reference of the compact outline
# ============================================================================
"""Pins of the compact outline, kept on their edges and in their order.

    reference.py table FLOORPLAN_DEF WIDTH_UM HEIGHT_UM OUT_TSV
    reference.py def PINS_TSV WIDTH_UM HEIGHT_UM OUT_DEF

'table' moves release 1.0's pins onto the compact edges. West, east and
south pins scale with their edge. On the north edge the clocks and resets
keep their distance from the middle, and the AXI pins scale into the window
from 8 um east of the middle to 2 um short of the corner, as on the larger
outline. Every place is snapped to the pin layer's tracks, a pin pitch from
its neighbour. 'def' writes the floorplan reference that the compact build
reads: the die and the pins of the table, whatever the netlist.
"""

import math
import re
import sys

TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_PITCH = 0.096
CORNER_AVOIDANCE = 2.0
AXI_WINDOW_START = 8.0
CLOCK_WINDOW = 12.0

PIN = re.compile(r"\n    - (\S+) \+ NET (\S+) \+ DIRECTION (\S+) \+ USE (\S+)\s+\+ PORT\s+"
                 r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                 r"\+ PLACED \( (-?\d+) (-?\d+) \) N ;")
COLUMNS = ["pin", "edge", "layer", "direction", "x_um", "y_um", "width_um", "height_um"]


def fail(message):
    sys.exit(f"reference: {message}")


def snap_up(value):
    return TRACK_OFFSET + math.ceil((value - TRACK_OFFSET) / TRACK_PITCH - 1e-9) * TRACK_PITCH


def snap_down(value):
    return TRACK_OFFSET + math.floor((value - TRACK_OFFSET) / TRACK_PITCH + 1e-9) * TRACK_PITCH


def spread(wanted, low, high):
    """Track places near the wanted ones, in order, a pin pitch apart."""
    low, high = snap_up(low), snap_down(high)
    placed = []
    for place in wanted:
        place = TRACK_OFFSET + round((place - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH
        if placed:
            place = max(place, placed[-1] + PIN_PITCH)
        placed.append(max(place, low))

    # Pins packed against the far end are pushed back along the edge
    limit = high
    for index in reversed(range(len(placed))):
        placed[index] = min(placed[index], limit)
        limit = placed[index] - PIN_PITCH
    if placed and placed[0] < low - 1e-9:
        fail(f"{len(placed)} pins do not fit between {low:.3f} and {high:.3f} um")
    return placed


def read_def(path):
    text = open(path).read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        fail(f"no units, die area or pins in {path}")
    units = int(units.group(1))
    pins = PIN.findall(section.group(2))
    if len(pins) != int(section.group(1)):
        fail(f"read {len(pins)} of {section.group(1)} pins in {path}")
    return units, int(die.group(1)) / units, int(die.group(2)) / units, pins


def table(source, width, height, out):
    units, old_width, old_height, pins = read_def(source)
    edges = {}
    for name, net, direction, use, layer, x0, y0, x1, y1, x, y in pins:
        x, y = int(x) / units, int(y) / units
        edge = ("west" if x < 1.0 else "east" if x > old_width - 1.0 else
                "south" if y < 1.0 else "north" if y > old_height - 1.0 else None)
        if edge is None:
            fail(f"pin {name} is on no edge")
        size = ((int(x1) - int(x0)) / units, (int(y1) - int(y0)) / units)
        edges.setdefault(edge, []).append([name, layer, direction, x, y, size])

    rows = []
    for edge, members in sorted(edges.items()):
        upright = edge in ("west", "east")
        members.sort(key=lambda pin: pin[4] if upright else pin[3])
        along = [pin[4] if upright else pin[3] for pin in members]
        length, old_length = (height, old_height) if upright else (width, old_width)
        if edge != "north":
            places = spread([place * length / old_length for place in along],
                            CORNER_AVOIDANCE, length - CORNER_AVOIDANCE)
        else:
            old_middle, middle = old_width / 2, width / 2
            start, old_start = middle + AXI_WINDOW_START, old_middle + AXI_WINDOW_START
            clocks = [place for place in along if place < old_start]
            axi = [place for place in along if place >= old_start]
            scale = (width - CORNER_AVOIDANCE - start) / (old_width - CORNER_AVOIDANCE - old_start)
            places = spread([place - old_middle + middle for place in clocks],
                            middle - CLOCK_WINDOW / 2, middle + CLOCK_WINDOW / 2)
            places += spread([start + (place - old_start) * scale for place in axi],
                             start, width - CORNER_AVOIDANCE)
        for pin, place in zip(members, places):
            name, layer, direction, x, y, size = pin
            if edge == "west":
                x, y = x, place
            elif edge == "east":
                x, y = x - old_width + width, place
            elif edge == "south":
                x, y = place, y
            else:
                x, y = place, y - old_height + height
            rows.append([name, edge, layer, direction, f"{x:.3f}", f"{y:.3f}", f"{size[0]:.3f}", f"{size[1]:.3f}"])

    with open(out, "w") as channel:
        channel.write(f"# Pins of the {width:.2f} x {height:.2f} um outline, generated by 'make compact-pins'\n")
        channel.write(f"# from the release 1.0 floorplan with flow/compact/reference.py\n")
        channel.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            channel.write("\t".join(row) + "\n")
    counts = ", ".join(f"{len(members)} {edge}" for edge, members in sorted(edges.items()))
    print(f"reference: {len(rows)} pins on the {width:.3f} x {height:.3f} um outline, {counts}")


def write_def(source, width, height, out):
    units = 1000
    lines = [line.rstrip("\n").split("\t") for line in open(source) if not line.startswith("#")]
    if not lines or lines[0] != COLUMNS:
        fail(f"{source} does not start with the columns {' '.join(COLUMNS)}")
    blocks = []
    for fields in lines[1:]:
        if len(fields) != len(COLUMNS):
            fail(f"unparsed line in {source}: {' '.join(fields)}")
        name, edge, layer, direction, x, y, pin_width, pin_height = fields
        half_x, half_y = round(float(pin_width) * units / 2), round(float(pin_height) * units / 2)
        blocks.append(f"\n    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                      f"        + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )\n"
                      f"        + PLACED ( {round(float(x) * units)} {round(float(y) * units)} ) N ;")
    with open(out, "w") as channel:
        channel.write(f"VERSION 5.8 ;\nDESIGN compact_reference ;\nUNITS DISTANCE MICRONS {units} ;\n")
        channel.write(f"DIEAREA ( 0 0 ) ( {round(width * units)} {round(height * units)} ) ;\n")
        channel.write(f"PINS {len(blocks)} ;{''.join(blocks)}\nEND PINS\nEND DESIGN\n")
    print(f"reference: die {width:.3f} x {height:.3f} um, {len(blocks)} pins from {source}")


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("table", "def"):
        fail("usage: reference.py table|def SOURCE WIDTH_UM HEIGHT_UM OUT")
    mode, source, width, height, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    (table if mode == "table" else write_def)(source, width, height, out)


if __name__ == "__main__":
    main()

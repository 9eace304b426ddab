#!/usr/bin/env python3
# ============================================================================
# ir_hotspot.py
# The worst node of a rail in a sign-off run's static drop analysis, and the
# power that the cells around it draw
# ============================================================================
#
# Usage: ir_hotspot.py RUN_FOLDER [RAIL] [RADIUS_UM]
#
# RUN_FOLDER is a folder that sign-off's ir and power checks wrote: it reads
# ir/RAIL.voltage.csv (each instance's supply pin, its place and its
# voltage), the supply voltage from ir/RAIL.log, and power/instances.tsv
# (each instance's power at the power corner). The report names the worst
# node, the cells within RADIUS_UM of it (10 um by default) with their
# summed power, those of them that the clock tree builder added (named
# clkbuf_*), and the ten cells there that draw most. A missing file,
# column, supply voltage or instance, or a file without rows, stops it
# with an error.

import csv
import math
import re
import sys


def fail(message):
    sys.exit(f"ir_hotspot: {message}")


def read_rows(path, delimiter, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter=delimiter))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    return rows


def read_supply(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(r"^Supply voltage\s*:\s*([-+0-9.eE]+) V", text, re.M)
    if not found:
        fail(f"{path} gives no supply voltage")
    return float(found.group(1))


def unescape(name):
    return name.replace("\\", "")


def main():
    if not 2 <= len(sys.argv) <= 4:
        fail("usage: ir_hotspot.py RUN_FOLDER [RAIL] [RADIUS_UM]")
    folder = sys.argv[1]
    rail = sys.argv[2] if len(sys.argv) > 2 else "VDD"
    radius = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0

    nodes = read_rows(f"{folder}/ir/{rail}.voltage.csv", ",",
                      ["Instance", "X location", "Y location", "Voltage"])
    powers = read_rows(f"{folder}/power/instances.tsv", "\t", ["instance", "cell", "total_w"])
    # The drop analysis escapes the brackets of instance names, the power
    # report does not.
    power = {unescape(row["instance"]): (row["cell"], float(row["total_w"])) for row in powers}

    place = {}
    for row in nodes:
        place[unescape(row["Instance"])] = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
    # The rail's supply voltage, from the drop analysis's own log; the worst
    # node is the one furthest from it.
    supply = read_supply(f"{folder}/ir/{rail}.log")
    worst_name = max(place, key=lambda name: abs(place[name][2] - supply))
    wx, wy, wv = place[worst_name]

    near = []
    for name, (x, y, _) in place.items():
        if math.hypot(x - wx, y - wy) <= radius:
            if name not in power:
                fail(f"{name} has a node but no power")
            near.append((power[name][1], name, power[name][0], x, y))
    near.sort(reverse=True)
    total = sum(entry[0] for entry in near)

    print(f"rail {rail}: worst node at {worst_name} ({wx:.3f}, {wy:.3f}) um, "
          f"{abs(wv - supply) * 1e3:.2f} mV from the supply's {supply:g} V")
    print(f"cells within {radius:g} um: {len(near)}, drawing {total * 1e3:.3f} mW")
    # The clock tree builder names its buffers clkbuf_*.
    tree = [entry for entry in near if entry[1].startswith("clkbuf_")]
    print(f"of which clock tree buffers: {len(tree)}, drawing {sum(entry[0] for entry in tree) * 1e3:.3f} mW")
    for watts, name, cell, x, y in near[:10]:
        print(f"  {watts * 1e3:8.4f} mW  {name}  {cell}  ({x:.3f}, {y:.3f})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py
# Arc-by-arc difference between two timing models of the block
# ============================================================================

"""Reads two Liberty timing models of csi_engine, as the layout tool writes
them, and lists how far each timing arc moved from the first to the
second: for every table of every arc (pin, related pin, timing type, and
whether it is the early arc), the larger of the changes of its smallest
and its largest entry, in the models' time unit (ps).

It prints the count of arcs in each model, the arcs that changed by more
than a threshold, and, for each pin and timing type, the largest change.
An arc that only one model has, or a table that can't be read, stops it
with exit 1.

    compare_liberty.py OLD.lib NEW.lib [--threshold PS]
"""

import argparse
import re
import sys
from collections import defaultdict


def parse(path):
    """Returns {(pin, related_pin, timing_type, early, table): (min, max)}."""
    arcs = {}
    pin = None
    related = timing_type = ""
    early = False
    table = None
    values = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith("timing()"):
                related, timing_type, early = "", "", False
                continue
            match = re.match(r'related_pin : "([^"]+)"', text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type : (\w+)", text)
            if match:
                timing_type = match.group(1)
            if text.startswith("sdf_cond"):
                early = True
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint|"
                             r"rise_transition|fall_transition)\(", text)
            if match:
                table = match.group(1)
                values = []
                continue
            if table:
                if text.startswith("}"):
                    if not values or pin is None:
                        sys.exit(f"compare_liberty: {path}:{number}: empty table {table}")
                    key = (pin, related, timing_type, early, table)
                    if key in arcs:
                        sys.exit(f"compare_liberty: {path}:{number}: arc read twice: {key}")
                    arcs[key] = (min(values), max(values))
                    table = None
                else:
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.replace("values", ""))
                    if not numbers:
                        sys.exit(f"compare_liberty: {path}:{number}: unread table line: {text}")
                    values += [float(value) for value in numbers]
    if table:
        sys.exit(f"compare_liberty: {path}: table {table} not closed")
    if not arcs:
        sys.exit(f"compare_liberty: {path}: no timing arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=2.0)
    arguments = parser.parse_args()

    old, new = parse(arguments.old), parse(arguments.new)
    print(f"arcs: {len(old)} in {arguments.old}, {len(new)} in {arguments.new}")
    if set(old) != set(new):
        for key in sorted(set(old) ^ set(new)):
            print(f"only in {'old' if key in old else 'new'}: {key}")
        sys.exit(1)

    largest = defaultdict(lambda: (0.0, None))
    moved = 0
    for key in old:
        change = max(abs(old[key][0] - new[key][0]), abs(old[key][1] - new[key][1]))
        if change > arguments.threshold:
            moved += 1
            group = (key[0], key[2] + (" early" if key[3] else ""))
            if change > largest[group][0]:
                largest[group] = (change, key)
    print(f"arcs that moved by more than {arguments.threshold:g} ps: {moved}")
    for (pin, kind), (change, key) in sorted(largest.items()):
        print(f"{pin:24} {kind:20} {change:8.2f} ps  {key[4]:16} "
              f"{old[key][0]:.2f}..{old[key][1]:.2f} -> {new[key][0]:.2f}..{new[key][1]:.2f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# fingerprint_move.py
# One cell moved by one placement site
# ============================================================================

# Usage: fingerprint_move.py DEF OUT CELL
# OUT is a copy of DEF in which CELL stands one site to the east. The site
# width is the STEP of the row that holds the cell. OUT may be DEF itself,
# which is then replaced.

import os
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def move(source, target, cell):
    rows = []
    units = None
    moved = None
    inside = False

    with open(source, "r", encoding="ascii") as stream, open(target, "w", encoding="ascii") as out:
        for line in stream:
            tokens = line.split()

            # Rows and units ahead of the components
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif tokens[:1] == ["ROW"] and "STEP" in tokens:
                step = tokens.index("STEP")
                rows.append({"x": int(tokens[3]), "y": int(tokens[4]), "sites": int(tokens[7]),
                             "lines": int(tokens[9]), "step": int(tokens[step + 1])})
            elif tokens[:1] == ["COMPONENTS"]:
                inside = True
            elif tokens[:2] == ["END", "COMPONENTS"]:
                inside = False

            if inside and tokens[:2] == ["-", cell]:
                match = PLACEMENT.search(line)
                if not match:
                    print(f"fingerprint move: no placement on the line of {cell}")
                    return 1
                x, y = int(match.group(2)), int(match.group(3))
                holders = [row for row in rows if row["y"] == y and row["lines"] == 1
                           and row["x"] <= x < row["x"] + row["sites"] * row["step"]]
                if len(holders) != 1:
                    print(f"fingerprint move: {cell} at ({x} {y}) lies in {len(holders)} rows, not one")
                    return 1
                site = holders[0]["step"]
                line = line[:match.start(2)] + str(x + site) + line[match.end(2):]
                moved = (x, y, site)
            out.write(line)

    if moved is None:
        print(f"fingerprint move: no component {cell} in {source}")
        return 1
    x, y, site = moved
    width = f", {site / units:.3f} um" if units else ""
    print(f"fingerprint move: {cell} from ({x} {y}) to ({x + site} {y}), one site of {site} DEF units{width}")
    return 0


def main():
    if len(sys.argv) != 4:
        print("fingerprint move: usage DEF OUT CELL")
        return 1
    source, target, cell = sys.argv[1:]
    temporary = target + ".moving"
    status = move(source, temporary, cell)
    if status:
        if os.path.exists(temporary):
            os.remove(temporary)
        return status
    os.replace(temporary, target)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# skew_window.py
# Clock-pin skew window from the hand-off's crossings
# ============================================================================

import re
import sys

LINE = re.compile(r"^handoff crossing: (SS|FF) (setup|hold) (axi_clk|core_clk) -> (axi_clk|core_clk) "
                  r"(-?[0-9.]+) ps, (\S+) to (\S+)$")


def read_crossings(paths):
    crossings = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if not line.startswith("handoff crossing:"):
                    continue
                match = LINE.match(line)
                if not match:
                    sys.exit(f"skew window: FAIL unparsed line in {path}: {line}")
                corner, check, source, target, slack, start, end = match.groups()
                crossings[(corner, check, source, target)] = (float(slack), start, end)
    return crossings


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: skew_window.py SS_LOG FF_LOG")
    crossings = read_crossings(sys.argv[1:])

    # axi_clk late helps paths into it at setup and hurts them at hold
    late = [("FF", "hold", "core_clk", "axi_clk"), ("SS", "setup", "axi_clk", "core_clk")]
    early = [("FF", "hold", "axi_clk", "core_clk"), ("SS", "setup", "core_clk", "axi_clk")]
    for key in late + early:
        if key not in crossings:
            corner, check, source, target = key
            sys.exit(f"skew window: FAIL no {corner} {check} path from {source} to {target}")

    print(f"{'crossing':28} {'check':9} {'slack':>10}  worst path")
    for key in late + early:
        corner, check, source, target = key
        slack, start, end = crossings[key]
        print(f"{source + ' to ' + target:28} {check + ' ' + corner:9} {slack:7.1f} ps  {start} to {end}")

    late_limit = min(late, key=lambda key: crossings[key][0])
    early_limit = min(early, key=lambda key: crossings[key][0])
    late_ps = crossings[late_limit][0]
    early_ps = crossings[early_limit][0]
    print(f"skew window: axi_clk up to {late_ps:.1f} ps late ({late_limit[1]} {late_limit[0]}) "
          f"and {early_ps:.1f} ps early ({early_limit[1]} {early_limit[0]})")
    if late_ps < 0 or early_ps < 0:
        sys.exit("skew window: FAIL no skew is allowed in one direction")


if __name__ == "__main__":
    main()

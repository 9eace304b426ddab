#!/usr/bin/env python3
# ============================================================================
# route_check.py
# Routed layout against the open items of sign-off
# ============================================================================

import json
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

build = Path(sys.argv[1])
design = json.load(open("design.json"))
name = design["top"]

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# A row NAME:CHECK or NAME:CHECK:ITEM of signoff/pending covers a fault of
# that check here. Rows under keys without a colon are the project's own.
pending = []
pending_file = Path("signoff/pending")
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        key = line.split()[0] if line.strip() and not line.startswith("#") else ""
        if key.count(":") >= 1:
            pending.append(key.split(":", 2))


def listed(check, item):
    for row in pending:
        if fnmatchcase(name, row[0]) and row[1] == check and \
                (len(row) == 2 or fnmatchcase(item, row[2])):
            return True
    return False


failures = []


def judge(faulty, check, item, text):
    if not faulty:
        return
    state = "pending" if listed(check, item) else "FAIL"
    print(f"{state:7s} {text} ({name}:{check}:{item})")
    if state == "FAIL":
        failures.append(text)


# ----------------------------------------------------------------------------
# Router, placement and supplies
# ----------------------------------------------------------------------------

figures = {}
for line in (build / "reports" / "route.txt").read_text().splitlines():
    key, value = line.split()
    figures[key] = int(value)

judge(figures["router_violations"], "routing", "rules/*",
      f"{figures['router_violations']} router violations")
judge(figures["unrouted_nets"], "routing", "opens",
      f"{figures['unrouted_nets']} unrouted nets")
judge(figures["unconnected_supply_pins"], "grid", "*",
      f"{figures['unconnected_supply_pins']} supply pins without a net")
judge(figures["illegal_placement"], "placement", "*",
      "check_placement found illegal cells or macros")

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The resets are asynchronous and bounded by a maximum delay, so they need
# no input delay. Input ports that drive nothing are listed as unconstrained
# endpoints too, and are left to sign-off's check of unread inputs.
resets = {design["reset"]["port"]} | {reset["port"] for reset in design.get("more_resets") or []}
inputs = set()
header = (build / "route.v").read_text().split(";\n\n", 1)[0]
for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M):
    high, low, port = match.groups()
    if high is None:
        inputs.add(port)
    else:
        inputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))

# Spare flops that the flow placed (PLACED_SPARES=1) have their clock pin
# on a tie net, so the timer lists them as unclocked. Any other unclocked
# pin fails.
spare_clocks = os.environ.get("PLACED_SPARES") == "1"
tied_spares = 0
section = None
for line in (build / "reports" / "route_setup_check.txt").read_text().splitlines():
    heading = re.match(r"Warning: There (?:are|is) (\d+) (.*)\.", line)
    item = line.strip()
    if heading:
        section = heading.group(2)
        if "unclocked" in section and spare_clocks:
            continue
        if "missing" not in section and "unconstrained" not in section:
            judge(True, "constrained", "*", f"{heading.group(1)} {section}")
    elif not section or not item:
        continue
    elif "missing set_input_delay" in section:
        judge(item not in resets, "constrained", "*", f"input {item} has no input delay")
    elif "missing" in section:
        judge(True, "constrained", "*", f"port {item}: {section}")
    elif "unconstrained" in section:
        judge(item not in inputs, "constrained", "*", f"unconstrained endpoint {item}")
    elif "unclocked" in section:
        spare = re.fullmatch(r"spare_i\d+_sdfh_\d+/CLK", item) is not None
        tied_spares += spare
        judge(not spare, "constrained", "*", f"unclocked register pin {item}")
if spare_clocks:
    print(f"note    {tied_spares} spare flop clock pins on tie nets, not timed")

unmatched = [line for line in (build / "logs" / "route.log").read_text().splitlines()
             if re.search(r"WARNING STA-\d+\].* not found", line)]
judge(len(unmatched), "sdc", "*", f"{len(unmatched)} constraints that match nothing")

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

for line in (build / "reports" / "route_timing.txt").read_text().splitlines():
    corner, check, _, worst, *_ = line.split()
    judge(float(worst) < 0, "slack", f"{check}/func/{corner.upper()}",
          f"{check} slack {worst} ps at {corner.upper()}")

print(f"route check: {'fail' if failures else 'pass'}")
sys.exit(1 if failures else 0)

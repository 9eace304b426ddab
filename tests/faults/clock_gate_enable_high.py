#!/usr/bin/env python3
# ============================================================================
# clock_gate_enable_high.py
# One clock gate's enable tied high
# ============================================================================

# Usage: clock_gate_enable_high.py NETLIST PATTERN OUT
# OUT is a copy of NETLIST in which the enable (ENA) of the one clock gate
# whose instance name matches PATTERN comes from a new tie-high cell.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "power"))
from netlist import NetlistError, read_netlist  # noqa: E402

TIE_MASTER = "TIEHIx1_ASAP7_75t_R"
TIE_NAME = "power_fault_tie"
TIE_NET = "power_fault_high"


def main():
    if len(sys.argv) != 4:
        print("usage: clock_gate_enable_high.py NETLIST PATTERN OUT")
        return 1
    source, pattern, target = sys.argv[1:]
    try:
        netlist, text = read_netlist(source)
    except NetlistError as error:
        print(f"clock gate fault: {error}")
        return 1

    gates = [instance for instance in netlist.instances
             if "ENA" in instance.pins and re.fullmatch(pattern, instance.name)]
    if len(gates) != 1:
        print(f"clock gate fault: {len(gates)} clock gates match {pattern}, one is needed")
        return 1
    gate = gates[0]

    # The tie cell and its net stand just ahead of the gate
    start, end = gate.span
    statement, count = re.subn(r"\.ENA\s*\([^()]*\)", f".ENA({TIE_NET})", text[start:end])
    if count != 1:
        print(f"clock gate fault: the ENA connection of {gate.name} cannot be found")
        return 1
    tie = f"wire {TIE_NET};\n {TIE_MASTER} {TIE_NAME} (.H({TIE_NET}));\n "
    with open(target, "w") as output:
        output.write(text[:start] + tie + statement + text[end:])
    print(f"clock gate fault: {gate.name} ({gate.master}) enabled by {TIE_MASTER} {TIE_NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# cell_origins.py
# Table of placed cells by origin and unit
# ============================================================================

import collections
import re
import sys

ORIGINS = [
    ("rebuffer", "timing repair buffers and inverters"),
    ("load_slew", "slew and capacitance repair buffers"),
    ("hold", "hold buffers"),
    ("clkbuf", "clock tree buffers"),
    ("axi_clk_delay", "clock branch delay buffers"),
    ("bank_clock_root", "clock branch delay buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("remap", "logic rebuilt by timing repair"),
]


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    if "." not in name:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_origins.py SYNTH_NETLIST ORIGINS_TSV")
    netlist, table = sys.argv[1:]

    # Synthesized cells by instance name
    synthesized = {}
    pattern = re.compile(r"^\s+(\S+_ASAP7_75t_\w+|fakeram\S*)\s+(\S+)\s*\(", re.M)
    for match in pattern.finditer(open(netlist).read()):
        synthesized[plain(match.group(2))] = match.group(1)
    if not synthesized:
        sys.exit(f"cell_origins: no cells read from {netlist}")

    rows = []
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"cell_origins: unreadable line in {table}: {line!r}")
        rows.append(fields)
    placed = {plain(row[0]): row for row in rows}

    origins = collections.Counter()
    repair = collections.Counter()
    kept = resized = 0
    for name, (_, master, root, net) in placed.items():
        if name in synthesized:
            if synthesized[name] == master:
                kept += 1
            else:
                resized += 1
            continue
        origin = next((label for prefix, label in ORIGINS if name.startswith(prefix)), None)
        if origin is None and master.startswith("TIE"):
            origin = "tie cells split by load"
        if origin is None:
            sys.exit(f"cell_origins: no origin for {name} ({master})")
        origins[origin] += 1
        if name.startswith("rebuffer") or name.startswith("load_slew"):
            if root == "port":
                key = ("scan enable" if net == "scan_en" else "input ports", "-")
            elif root == "none":
                key = ("undriven", "-")
            else:
                kind = "register outputs" if "$_DFF" in plain(root) else "logic"
                key = (kind, unit_of(root))
            repair[key] += 1
    removed = sum(1 for name in synthesized if name not in placed)

    print(f"synthesized cells        {len(synthesized):7d}")
    print(f"  kept with their cell   {kept:7d}")
    print(f"  resized or Vt-swapped  {resized:7d}")
    print(f"  removed by rebuilds    {removed:7d}")
    for label, count in sorted(origins.items(), key=lambda item: -item[1]):
        print(f"added: {label:36s} {count:7d}")
    print(f"placed cells             {len(placed):7d}")
    print()
    print("repair buffers by net class and unit")
    for (kind, unit), count in sorted(repair.items(), key=lambda item: -item[1]):
        print(f"  {kind:18s} {unit:14s} {count:6d}")


if __name__ == "__main__":
    main()

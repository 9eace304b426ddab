# ============================================================================
# recovery.py
# Before and after table of the leakage recovery
# ============================================================================

import collections
import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_figures(path):
    if not path.exists():
        fail(f"missing {path}")
    figures = {"slack": {}, "leakage": {}, "flavour": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "slack":
            figures["slack"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "leakage":
            figures["leakage"][words[1].split("_")[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "flavour":
            figures["flavour"][(words[1], words[2])] = (int(words[3]), float(words[4]))
        else:
            fail(f"{path}: unread line '{line}'")
    if len(figures["slack"]) != 6 or len(figures["leakage"]) != 3 or len(figures["flavour"]) != 9:
        fail(f"{path}: incomplete")
    return figures


def first_path(path):
    if not path.exists():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    found = [line.strip() for line in lines
             if line.startswith(("Startpoint", "Endpoint")) or re.search(r"slack \((MET|VIOLATED)\)", line)]
    if len(found) < 3:
        fail(f"{path}: no path")
    return found[:3]


def main():
    build = pathlib.Path(sys.argv[1])
    reports = build / "reports"
    before = read_figures(reports / "recovery_final.txt")
    after = read_figures(reports / "recovery_recovered.txt")

    swaps = collections.Counter()
    swap_file = reports / "recover_swaps.tsv"
    if not swap_file.exists():
        fail(f"missing {swap_file}")
    for line in swap_file.read_text().splitlines()[1:]:
        _, old, new = line.split("\t")
        swaps[(old.rsplit("_", 1)[1], new.rsplit("_", 1)[1])] += 1

    print("Leakage recovery of", build)
    print()
    print("Swaps by flavour")
    for old, new in (("SL", "L"), ("SL", "R"), ("L", "R")):
        print(f"  {old:>2} -> {new:<2} {swaps[(old, new)]:>7}")
    print(f"  total    {sum(swaps.values()):>7}")
    print()

    print("Leakage (mW) from the timer's power report, standard cells and banks")
    print(f"  {'corner':<7} {'cells before':>12} {'cells after':>12} {'change':>8}"
          f" {'banks':>8} {'total before':>12} {'total after':>12}")
    for corner in CORNERS:
        total_before, banks = before["leakage"][corner]
        total_after, _ = after["leakage"][corner]
        cells_before, cells_after = 1e3 * (total_before - banks), 1e3 * (total_after - banks)
        print(f"  {corner.upper():<7} {cells_before:>12.4f} {cells_after:>12.4f}"
              f" {100 * (cells_after / cells_before - 1):>7.1f}% {1e3 * banks:>8.4f}"
              f" {1e3 * total_before:>12.4f} {1e3 * total_after:>12.4f}")
    print()

    print("Vt mix by count, and by share of the cells' mean state leakage in the Liberty of each corner")
    print(f"  {'flavour':<7} {'before':>8} {'after':>8} {'count':>7} {'count':>7}"
          + "".join(f" {corner.upper() + ' before':>10} {corner.upper() + ' after':>9}" for corner in CORNERS))
    total = {key: sum(figures["flavour"][("ss", flavour)][0] for flavour, _ in FLAVOURS)
             for key, figures in (("before", before), ("after", after))}
    sums = {(key, corner): sum(figures["flavour"][(corner, flavour)][1] for flavour, _ in FLAVOURS)
            for key, figures in (("before", before), ("after", after)) for corner in CORNERS}
    for flavour, name in FLAVOURS:
        count_before = before["flavour"][("ss", flavour)][0]
        count_after = after["flavour"][("ss", flavour)][0]
        line = (f"  {name:<7} {count_before:>8} {count_after:>8}"
                f" {100 * count_before / total['before']:>6.1f}% {100 * count_after / total['after']:>6.1f}%")
        for corner in CORNERS:
            share_before = 100 * before["flavour"][(corner, flavour)][1] / sums[("before", corner)]
            share_after = 100 * after["flavour"][(corner, flavour)][1] / sums[("after", corner)]
            line += f" {share_before:>9.1f}% {share_after:>8.1f}%"
        print(line)
    print()

    print("Worst slack (ps) by mode and corner, setup and hold")
    print(f"  {'scene':<9} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            setup_before, hold_before = before["slack"][scene]
            setup_after, hold_after = after["slack"][scene]
            print(f"  {scene:<9} {setup_before:>12.2f} {setup_after:>12.2f} {hold_before:>12.2f} {hold_after:>12.2f}")
    print()

    print("Worst paths after the recovery")
    for check, name in (("setup, func_ss", "setup"), ("hold, func_ff", "hold")):
        print(f"  {check}:")
        for line in first_path(reports / f"recovery_recovered_{name}_paths.txt"):
            print(f"    {line}")

    failed = [scene for scene, (setup, hold) in after["slack"].items()
              if (scene.endswith("_ss") and setup < 0) or (scene.endswith("_ff") and hold < 0)]
    if failed:
        fail("negative slack in " + ", ".join(failed))


main()

#!/usr/bin/env python3
# ============================================================================
# trial.py
# Verdict of the spare mapping's timing trial
# ============================================================================

"""Corrects the estimated slack after the mapping by the difference between
the extracted and the estimated slack before it, endpoint by endpoint, and
holds the result to the guards, with metal changes alone and with the
flavour swaps of the mapping. The estimate only screens: the verdict comes
from the mapping routed and extracted in metal alone. Swaps stand only
where that misses a guard."""

import os
import sys

GUARDS = {"func_ss": 10.0, "shift_ss": 10.0, "func_ff": 9.0, "shift_ff": 9.0}


def read(path):
    if not os.path.exists(path):
        print(f"trial: FAIL {path} is missing")
        sys.exit(1)
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                print(f"trial: FAIL unparsed line in {path}: {line.strip()}")
                sys.exit(1)
            rows[(fields[0], fields[1])] = float(fields[2])
    return rows


def judge(title, routed, before, after):
    failed = 0
    print(title)
    print(f"{'scene':<9} {'endpoint':<36} {'extracted':>9} {'est before':>10} {'est after':>9} "
          f"{'projected':>9} {'guard':>6}")
    for scene, name in sorted(routed):
        if scene not in GUARDS:
            print(f"trial: FAIL unknown scene {scene}")
            sys.exit(1)
        key = (scene, name)
        if after[key] > 1e8:
            print(f"trial: FAIL no path ends at {name} in {scene}")
            sys.exit(1)
        projected = routed[key] + after[key] - before[key]
        guard = GUARDS[scene]
        # An endpoint, and the scene's worst path, may not fall under the
        # guard or under its release 1.1 slack, whichever is lower. The
        # estimates repeat to 0.05 ps.
        floor = min(guard, routed[key])
        mark = ""
        if projected < floor - 0.05:
            mark = "  UNDER"
            failed += 1
        print(f"{scene:<9} {name:<36} {routed[key]:9.2f} {before[key]:10.2f} {after[key]:9.2f} "
              f"{projected:9.2f} {floor:6.2f}{mark}")
    print()
    return failed


def main():
    folder = sys.argv[1]
    routed = read(os.path.join(folder, "routed.tsv"))
    before = read(os.path.join(folder, "estimate_before.tsv"))
    metal = read(os.path.join(folder, "estimate_metal.tsv"))
    after = read(os.path.join(folder, "estimate_after.tsv"))
    if not (set(routed) == set(before) == set(metal) == set(after)):
        print("trial: FAIL the timings name different endpoints")
        sys.exit(1)
    with open(os.path.join(folder, "swaps.txt")) as handle:
        swaps = int(handle.read().strip())

    metal_failed = judge("Estimate, metal only", routed, before, metal)
    failed = judge(f"Estimate, with the {swaps} flavour swaps of the mapping", routed, before, after)
    print(f"estimate: {metal_failed} endpoints under their guard in metal alone, {failed} with the swaps")

    # Routed and extracted in metal alone
    status_file = os.path.join(folder, "metal", "status.txt")
    if not os.path.exists(status_file):
        print(f"trial: FAIL {status_file} is missing, so the routed trial did not run")
        sys.exit(1)
    with open(status_file) as handle:
        text = handle.read().strip()
    if text not in ("0", "1"):
        print(f"trial: FAIL the routed trial did not finish: {text}")
        sys.exit(1)
    routed_failed = text == "1"
    report = os.path.join(folder, "metal", "reports", "metal_timing.txt")
    if not os.path.exists(report):
        print(f"trial: FAIL {report} is missing")
        sys.exit(1)
    with open(report) as handle:
        misses = [line.strip() for line in handle if line.startswith("FAIL")]
    print("Routed in metal alone")
    for line in misses:
        print(f"  {line}")
    print(f"routed: {'misses a guard' if routed_failed else 'keeps every guard'}")
    print()

    if not routed_failed and swaps:
        print("trial: FAIL metal alone keeps every guard when routed, so the flavour swaps are not needed")
        sys.exit(1)
    if routed_failed and not swaps:
        print("trial: FAIL metal alone misses a guard when routed; the map may name swaps on the failing paths")
        sys.exit(1)
    if swaps:
        print(f"trial: pass with {swaps} flavour swaps, since metal alone misses a guard when routed")
    else:
        print("trial: pass in metal alone, routed and extracted")


if __name__ == "__main__":
    main()

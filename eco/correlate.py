# ============================================================================
# correlate.py
# Endpoint slacks of the ECO stage against sign-off's
# ============================================================================

import pathlib
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
NEAREST = 2000


def stage_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = ENDPOINT.match(line)
        if match:
            pin, slack = match.group(1), float(match.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


# Sign-off's fact table has one slack line for each endpoint and check, in ns
def signoff_slacks(path, side):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        pin, slack = fields[5], 1000.0 * float(fields[4])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: correlate.py STAGE_REPORTS SIGNOFF_FOLDER")
    reports, signoff = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    failed = False
    print(f"{'check':<14} {'ends':>6} {'mean':>7} {'least':>7} {'most':>7}  "
          f"{'stage worst':>11} {'sign-off worst':>14}  most optimistic endpoint")
    for mode in ("func", "shift"):
        for side, corner, check in (("max", "SS", "setup"), ("min", "FF", "hold")):
            own_file = reports / f"ends_{mode}_{corner.lower()}_{side}.txt"
            table = signoff / "timing" / mode / corner / "sta.tsv"
            if not own_file.exists() or not table.exists():
                print(f"FAIL {mode} {check}: missing {own_file if not own_file.exists() else table}")
                failed = True
                continue
            own = stage_slacks(own_file)
            theirs = signoff_slacks(table, side)
            if not own or not theirs:
                print(f"FAIL {mode} {check}: no endpoint read")
                failed = True
                continue
            # The endpoints nearest the limit in sign-off's table, with the
            # differences in ps, positive where this stage is more optimistic
            shared = sorted((pin for pin in own if pin in theirs), key=lambda pin: theirs[pin])[:NEAREST]
            if not shared:
                print(f"FAIL {mode} {check}: no endpoint shared")
                failed = True
                continue
            gaps = sorted((own[pin] - theirs[pin], pin) for pin in shared)
            mean = sum(gap for gap, _ in gaps) / len(gaps)
            print(f"{mode + ' ' + check:<14} {len(gaps):>6} {mean:>7.2f} {gaps[0][0]:>7.2f} {gaps[-1][0]:>7.2f}  "
                  f"{min(own.values()):>11.2f} {min(theirs.values()):>14.2f}  {gaps[-1][1]}")
    sys.exit(1 if failed else 0)


main()

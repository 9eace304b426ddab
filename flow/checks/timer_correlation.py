# ============================================================================
# timer_correlation.py
# Layout session endpoint slacks against sign-off's
# ============================================================================

import pathlib
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
FURNITURE = re.compile(r"^(|(max|min)_delay/(setup|hold) group .+|\s+Required\s+Actual|"
                       r"Endpoint\s+Delay\s+Delay\s+Slack|-+)$")

# Setup at SS and hold at FF, in mode func
CHECKS = (("ss", "max", "SS", "setup"), ("ff", "min", "FF", "hold"))
CLASSES = ("lane", "bank", "port", "clock gate", "other")
NEAREST = 1000


class Failure(Exception):
    pass


def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text().splitlines()


# Endpoint slacks in ps from the session's report_checks -format end
def session_slacks(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        match = ENDPOINT.match(line)
        if match:
            pin, slack = match.group(1), float(match.group(5))
            slacks[pin] = min(slack, slacks.get(pin, slack))
        elif not FURNITURE.match(line):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    if not slacks:
        raise Failure(f"{path}: no endpoint")
    return slacks


# Sign-off's fact table: slack, side, check, port flag, slack in ns, pin,
# startpoint. The table must be whole, so its closing record is required.
def signoff_slacks(path, side):
    slacks = {}
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'") from None
        if fields[1] != side:
            continue
        pin = fields[5]
        if pin not in slacks or slack < slacks[pin][0]:
            slacks[pin] = (slack, fields[6], fields[3] == "1")
    if not ended:
        raise Failure(f"{path}: no closing record, the table is cut short")
    if not slacks:
        raise Failure(f"{path}: no {side} endpoint")
    return slacks


def path_class(pin, startpoint, on_port):
    instance = pin.rsplit("/", 1)[0]
    if instance.endswith(".u_icg"):
        return "clock gate"
    if instance.endswith(".u_bank") or startpoint.rsplit("/", 1)[0].endswith(".u_bank"):
        return "bank"
    if on_port or "/" not in startpoint:
        return "port"
    if pin.startswith("u_lane["):
        return "lane"
    return "other"


def summary(label, gaps):
    if not gaps:
        return f"{label:<12} {0:>6}"
    values = [gap for gap, _ in gaps]
    return (f"{label:<12} {len(values):>6} {statistics.mean(values):>8.2f} {min(values):>8.2f} "
            f"{max(values):>8.2f}  {max(gaps)[1]}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: timer_correlation.py SESSION_FOLDER SIGNOFF_RUN")
    session, signoff = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    failed = False
    for corner, side, signoff_corner, check in CHECKS:
        try:
            own = session_slacks(session / f"func_{corner}_{side}.txt")
            theirs = signoff_slacks(signoff / "timing" / "func" / signoff_corner / "sta.tsv", side)
        except Failure as failure:
            print(f"FAIL func {check} at {signoff_corner}: {failure}")
            failed = True
            continue

        # Worst endpoints by sign-off's slack. Gaps are session minus sign-off
        # in ps, positive where the session is more optimistic.
        nearest = sorted(theirs, key=lambda pin: theirs[pin][0])[:NEAREST]
        missing = [pin for pin in nearest if pin not in own]
        if missing:
            print(f"FAIL func {check} at {signoff_corner}: {len(missing)} of sign-off's endpoints "
                  f"not in the session, first {missing[0]}")
            failed = True
            continue
        groups = {name: [] for name in CLASSES}
        for pin in nearest:
            slack, startpoint, on_port = theirs[pin]
            groups[path_class(pin, startpoint, on_port)].append((own[pin] - slack, pin))
        every = [gap for name in CLASSES for gap in groups[name]]

        print(f"func {check} at {signoff_corner}: worst {own[min(own, key=own.get)]:.2f} ps in the session, "
              f"{min(value[0] for value in theirs.values()):.2f} ps at sign-off")
        print(f"{'class':<12} {'ends':>6} {'mean':>8} {'least':>8} {'most':>8}  most optimistic endpoint")
        for name in CLASSES:
            print(summary(name, groups[name]))
        print(summary("all", every))
        print()
    sys.exit(1 if failed else 0)


main()

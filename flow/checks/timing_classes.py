# ============================================================================
# timing_classes.py
# Worst paths by class and clock arrivals
# ============================================================================

import pathlib
import re
import statistics
import sys

# Classes in order of precedence: a path takes the first that it matches,
# by its start and end pins.
PORT = r"^(?P<name>[a-z_]+)(\[\d+\])?$"
CLASSES = [
    ("clock-gate enables",       None,                         r"/u_icg/ENA$"),
    ("AXI inputs",               r"^s_axi_",                   None),
    ("AXI outputs and irq",      None,                         r"^(s_axi_\w+(\[\d+\])?|irq)$"),
    ("AXI read data",            None,                         r"^u_axi\.s_axi_rdata"),
    ("AXI decode and registers", r"^u_(axi|csr)\.",            None),
    ("into u_axi or u_csr",      None,                         r"^u_(axi|csr)\."),
    ("west stream inputs",       r"^est_",                     None),
    ("est_ready",                None,                         r"^est_ready$"),
    ("report outputs",           None,                         r"^rpt_"),
    ("scan ports",               r"^scan_in",                  None),
    ("scan ports",               None,                         r"^scan_out"),
    ("reset fan-out",            r"^u_(core|axi)_sync\.",      None),
    ("lane term and accumulator", r"^u_lane\[",                r"^u_lane\["),
    ("broadcast into lanes",     r"^u_bcast\.",                r"^u_lane\["),
    ("bank reads and broadcast", r"^u_(cov|eig)\[",            None),
    ("bank reads and broadcast", None,                         r"^u_bcast\."),
    ("bank requests",            None,                         r"^u_(cov|eig)\["),
    ("selection",                r"^u_select\.",               None),
    ("selection",                None,                         r"^u_select\."),
    ("coefficient store",        r"^u_(coef|collect)\.",       None),
    ("coefficient store",        None,                         r"^u_(coef|collect)\."),
    ("quantizer",                None,                         r"^u_quant\."),
    ("packer",                   None,                         r"^u_pack\."),
    ("sequencer and ingest",     None,                         r"^u_(seq|ingest|bridge)\."),
]
FIELDS = ["check", "slack", "start", "end", "launch_arrival", "capture_arrival", "cells",
          "data_delay", "worst_cell"]


def fail(message):
    print(f"timing classes: FAIL {message}")
    sys.exit(1)


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def read_table(path, fields):
    if not path.is_file():
        fail(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != fields:
        fail(f"{path} has no header {' '.join(fields)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        values = line.split("\t")
        if len(values) != len(fields):
            fail(f"{path}:{number} cannot be read: {line}")
        rows.append(dict(zip(fields, values)))
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} '{row[key]}' is not a number")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_classes.py CLASS_FOLDER")
    folder = pathlib.Path(sys.argv[1])

    session = folder / "session.txt"
    if not session.is_file():
        fail(f"{session} does not exist")
    scenes = {}
    for line in session.read_text().splitlines():
        words = line.split()
        if words[0] == "wns" and len(words) == 4:
            scenes[(words[1], words[2])] = float(words[3])
        elif words[0] not in ("database", "parasitics") or len(words) != 2:
            fail(f"{session}: cannot read '{line}'")
    if ("ss", "setup") not in scenes or ("ff", "hold") not in scenes:
        fail(f"{session} gives no setup slack at SS or no hold slack at FF")
    print(session.read_text().strip())
    print()

    # Worst path and failing count of each class
    paths = folder / "paths.tsv"
    rows = read_table(paths, FIELDS)
    for check in ("setup", "hold"):
        classes = {}
        for row in rows:
            if row["check"] != check:
                continue
            slack = number(row, "slack", paths)
            name = classify(row["start"], row["end"])
            worst, failing, total, example = classes.get(name, (None, 0, 0, None))
            if worst is None or slack < worst:
                worst, example = slack, row
            classes[name] = (worst, failing + (slack < 0), total + 1, example)
        print(f"{check}: worst path of each class (slack in ps; skew is capture minus launch arrival)")
        print(f"{'class':27} {'worst':>7} {'fail':>5} {'ends':>5} {'cells':>5} {'data':>6} {'skew':>6}  "
              f"{'slowest cell':22} start -> end")
        for name, (worst, failing, total, row) in sorted(classes.items(), key=lambda item: item[1][0]):
            skew = ""
            if row["capture_arrival"]:
                skew = f"{number(row, 'capture_arrival', paths) - number(row, 'launch_arrival', paths):6.1f}"
            print(f"{name:27} {worst:7.1f} {failing:5d} {total:5d} {row['cells']:>5} {row['data_delay']:>6} "
                  f"{skew:>6}  {row['worst_cell']:22} {row['start']} -> {row['end']}")
        if not classes:
            print("(no endpoint within the bound)")
        print()

    # Port groups, whatever their slack
    ports_path = folder / "ports.tsv"
    ports = read_table(ports_path, ["group", "check", "slack", "start", "end"])
    if not ports:
        fail(f"{ports_path} lists no port group")
    print("port groups: worst setup at SS and hold at FF (ps)")
    print(f"{'group':20} {'setup':>7} {'hold':>7}  worst setup path")
    groups = {}
    for row in ports:
        groups.setdefault(row["group"], {})[row["check"]] = row
    for name, checks in groups.items():
        if set(checks) != {"setup", "hold"}:
            fail(f"{ports_path}: {name} lacks a setup or a hold row")
        setup, hold = checks["setup"], checks["hold"]
        print(f"{name:20} {number(setup, 'slack', ports_path):7.1f} {number(hold, 'slack', ports_path):7.1f}  "
              f"{setup['start']} -> {setup['end']}")
    print()

    # Clock arrivals: registers and banks apart
    arrivals_path = folder / "clock_arrivals.tsv"
    arrivals = read_table(arrivals_path, ["clock", "pin", "late", "early"])
    if not arrivals:
        fail(f"{arrivals_path} lists no clock pin")
    print("clock arrivals (ps): late at SS, early at FF")
    print(f"{'group':16} {'pins':>6} {'late min':>9} {'mean':>7} {'max':>7} {'spread':>7} {'early min':>10} {'max':>7}")
    groups = {}
    for row in arrivals:
        kind = "banks" if re.search(r"u_bank/clk$", row["pin"]) else "registers"
        groups.setdefault(f"{row['clock']} {kind}", []).append(
            (number(row, "late", arrivals_path), number(row, "early", arrivals_path)))
    for name, values in sorted(groups.items()):
        late = [value[0] for value in values]
        early = [value[1] for value in values]
        print(f"{name:16} {len(values):6d} {min(late):9.1f} {statistics.mean(late):7.1f} {max(late):7.1f} "
              f"{max(late) - min(late):7.1f} {min(early):10.1f} {max(early):7.1f}")


main()

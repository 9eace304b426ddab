#!/usr/bin/env python3
# ============================================================================
# ports_table.py
# Summary of the timing models against sign-off, by group of ports
# ============================================================================
#
# Reads ports_ss/compare.tsv and ports_ff/compare.tsv that 'make
# views-ports' writes in a views folder and prints, for setup at SS and hold
# at FF, each group's worst model slack and worst sign-off slack, how many
# ports sign-off lists, and the spread of the model's slack less sign-off's
# and less the database's. A missing file, column or group, or a line that
# does not parse, fails the script.

import csv
import sys

COLUMNS = ["port", "direction", "setup_model", "setup_database", "setup_signoff",
           "hold_model", "hold_database", "hold_signoff"]

GROUPS = [
    ("``est_data``", lambda port, direction: port.startswith("est_data")),
    ("``est_*`` control in", lambda port, direction:
        port.startswith("est_") and direction == "input" and not port.startswith("est_data")),
    ("``s_axi_*`` in", lambda port, direction: port.startswith("s_axi_") and direction == "input"),
    ("``scan_in``", lambda port, direction: port.startswith("scan_in")),
    ("``est_ready``", lambda port, direction: port == "est_ready"),
    ("``rpt_*``", lambda port, direction: port.startswith("rpt_")),
    ("``s_axi_*`` out, irq", lambda port, direction:
        (port.startswith("s_axi_") and direction == "output") or port == "irq"),
    ("``scan_out``", lambda port, direction: port.startswith("scan_out")),
]


def value(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"ports_table: {where}: '{text}' is not a slack")


def read(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                sys.exit(f"ports_table: {path}: header {header} is not {COLUMNS}")
            rows = []
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output"):
                    sys.exit(f"ports_table: {path}:{number}: unparsed line {fields}")
                row = dict(zip(COLUMNS, fields))
                for column in COLUMNS[2:]:
                    row[column] = value(row[column], f"{path}:{number}")
                rows.append(row)
    except OSError as error:
        sys.exit(f"ports_table: {error}")
    if not rows:
        sys.exit(f"ports_table: {path}: no ports")
    return rows


def spread(values):
    if not values:
        return ""
    if len(values) == 1:
        return f"{values[0]:+.1f} ps"
    return f"{min(values):+.1f} to {max(values):+.1f} ps"


# With --reference, sign-off's figure of a port is that of the port's worst
# path in the database, where sign-off lists that path, and the spread of
# the database less sign-off is given too.
def main():
    if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["--reference"]):
        sys.exit("usage: ports_table.py VIEWS_FOLDER [--reference]")
    folder = sys.argv[1]
    reference = sys.argv[2:] == ["--reference"]
    widths = (21, 8, 9, 9, 10, 18, 18) + ((18,) if reference else ())
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(f"{'Ports':21} {'Check':8} {'Listed':9} {'Model':9} {'Sign-off':10} "
          f"{'Model - sign-off':18} " + (f"{'Model - database':18} Database - sign-off" if reference
                                         else "Model - database"))
    print(rule)
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        rows = read(f"{folder}/ports_{corner.lower()}/compare.tsv")
        for name, member in GROUPS:
            group = [row for row in rows if member(row["port"], row["direction"])]
            if not group:
                sys.exit(f"ports_table: no port of group {name} at {corner}")
            model = [row[f"{check}_model"] for row in group]
            signoff = [row[f"{check}_signoff"] for row in group]
            database = [row[f"{check}_database"] for row in group]
            if all(slack is None for slack in model):
                sys.exit(f"ports_table: no port of group {name} has a model slack at {corner}")
            listed = sum(slack is not None for slack in signoff)
            count = f"{listed}" if listed == len(group) else f"{listed} of {len(group)}"
            worst_model = min(slack for slack in model if slack is not None)
            worst_signoff = min((slack for slack in signoff if slack is not None), default=None)
            against_signoff = [m - s for m, s in zip(model, signoff) if m is not None and s is not None]
            against_database = [m - d for m, d in zip(model, database) if m is not None and d is not None]
            line = (f"{name:21} {check + ' ' + corner:8} {count:9} {f'{worst_model:.1f} ps':9} "
                    f"{'none' if worst_signoff is None else f'{worst_signoff:.1f} ps':10} "
                    f"{spread(against_signoff):18} ")
            if reference:
                database_signoff = [d - s for d, s in zip(database, signoff) if d is not None and s is not None]
                line += f"{spread(against_database):18} {spread(database_signoff)}"
            else:
                line += spread(against_database)
            print(line.rstrip())
    print(rule)


if __name__ == "__main__":
    main()

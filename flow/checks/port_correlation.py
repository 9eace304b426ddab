#!/usr/bin/env python3
# ============================================================================
# port_correlation.py
# Port timing of a stage session against sign-off's
# ============================================================================

import hashlib
import json
import pathlib
import re
import sys

BOUND = 2.0
SHOWN = 12

# Setup at SS and hold at FF
CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))

GROUPS = (
    ("west stream control", "input", re.compile(r"est_(valid|kind|last)$")),
    ("west stream data", "input", re.compile(r"est_(data|carrier)\[\d+\]$")),
    ("est_ready", "output", re.compile(r"est_ready$")),
    ("report stream", "output", re.compile(r"rpt_\w+(\[\d+\])?$")),
    ("AXI inputs", "input", re.compile(r"s_axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)"
                                       r"(\[\d+\])?$")),
    ("AXI outputs, irq", "output", re.compile(r"(s_axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)"
                                             r"(\[\d+\])?|irq)$")),
    ("scan_in", "input", re.compile(r"scan_in\[\d+\]$")),
    ("scan_out", "output", re.compile(r"scan_out\[\d+\]$")),
)


class Failure(Exception):
    pass


def group_of(port, direction):
    for name, side, pattern in GROUPS:
        if side == direction and pattern.match(port):
            return name
    return None


def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


# The session's paths: {check: {(startpoint, endpoint): (port, direction, slack)}}
def flow_paths(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["check", "port", "direction", "startpoint", "endpoint", "slack"]:
        raise Failure(f"{path}: no header")
    paths = {"setup": {}, "hold": {}}
    ports = {}
    count = None
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
            continue
        if fields[0] == "end" and len(fields) == 2:
            count = int(number(fields[1], f"{path}:{line_number}"))
            continue
        if len(fields) != 6 or fields[0] not in paths or fields[2] not in ("input", "output"):
            raise Failure(f"{path}:{line_number}: cannot parse '{line}'")
        check, port, direction, start, end, slack = fields
        paths[check][(start, end)] = (port, direction, number(slack, f"{path}:{line_number}"))
    if count is None:
        raise Failure(f"{path}: no closing record, the table is cut short")
    if count != sum(len(table) for table in paths.values()):
        raise Failure(f"{path}: {count} paths announced, a different number read")
    if not ports:
        raise Failure(f"{path}: no port listed")
    return paths, ports


# Sign-off's fact table: slack, side, check, port flag, slack in ns,
# endpoint, worst startpoint. Only paths that start or end at a port of a
# group are kept, in ps: {(startpoint, endpoint): (port, direction, slack)}
def signoff_paths(path, side):
    paths = {}
    clocks = set()
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] == "reference":
            clocks.add(fields[1])
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise Failure(f"{path}:{line_number}: cannot parse '{line}'")
        slack = 1000.0 * number(fields[4], f"{path}:{line_number}")
        if fields[1] != side:
            continue
        end, start = fields[5], fields[6]
        if fields[3] == "1":
            port, direction = end, "output"
        elif "/" not in start:
            port, direction = start, "input"
        else:
            continue
        if group_of(port, direction):
            paths[(start, end)] = (port, direction, slack)
    if not ended:
        raise Failure(f"{path}: no closing record, the table is cut short")
    if not {"core_clk", "axi_clk"} <= clocks:
        raise Failure(f"{path}: no reference pin of {' or '.join(sorted({'core_clk', 'axi_clk'} - clocks))}")
    if not paths:
        raise Failure(f"{path}: no {side} path at a port")
    return paths


def references(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["check", "clock", "source", "pin", "arrival"]:
        raise Failure(f"{path}: no header")
    table = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in ("flow", "signoff"):
            raise Failure(f"{path}:{line_number}: cannot parse '{line}'")
        table[(fields[0], fields[1], fields[2])] = (fields[3], number(fields[4], f"{path}:{line_number}"))
    for check, side, corner in CHECKS:
        for clock in ("core_clk", "axi_clk"):
            for source in ("flow", "signoff"):
                if (check, clock, source) not in table:
                    raise Failure(f"{path}: no {source} reference of {clock} for {check}")
    return table


# Sign-off must have timed the same layout: every cell that sign-off times
# has the DEF's master, and where the run lists DEF files among its inputs,
# this DEF is one of them by its checksum. A recovered configuration also
# lists the closed DEF, whose masters differ, and a run on a build folder
# outside the project lists none.
def same_layout(signoff, layout):
    try:
        inputs = json.loads((signoff / "report.json").read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{signoff / 'report.json'}: no inputs ({error})") from None
    if not layout.is_file():
        raise Failure(f"{layout} is missing")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    listed = [value for name, value in inputs.items() if name.endswith(".def")]
    if listed and digest not in listed:
        raise Failure(f"{layout} is not among the inputs of the sign-off run in {signoff}")

    masters = {}
    inside = False
    with open(layout) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[re.sub(r"\\(.)", r"\1", fields[1])] = fields[2]
    if not masters:
        raise Failure(f"{layout}: no components")
    timed = 0
    for line_number, line in enumerate(read_lines(signoff / "timing" / "func" / "SS" / "sta.tsv"), 1):
        fields = line.split("\t")
        if fields[0] != "cell":
            continue
        for instance in fields[3:]:
            timed += 1
            if masters.get(instance) != fields[1]:
                raise Failure(f"sign-off in {signoff} timed {instance} as {fields[1]}, "
                              f"{layout} has {masters.get(instance, 'no such instance')}")
    if not timed:
        raise Failure(f"{signoff}: no cell in the facts of SS")


def judge(folder, signoff):
    flow, design_ports = flow_paths(folder / "paths.tsv")
    reference = references(folder / "references.tsv")
    endpoints = []
    ports = []
    failures = []
    summary = []
    for check, side, corner in CHECKS:
        facts = signoff_paths(signoff / "timing" / "func" / corner / "sta.tsv", side)
        session = flow[check]

        # Each path that sign-off lists is judged on the same startpoint and
        # endpoint in the session.
        judged = {}
        for (start, end), (port, direction, signoff_slack) in sorted(facts.items()):
            if (start, end) not in session:
                failures.append((float("inf"), f"{check} {corner}: sign-off times {start} -> {end}, "
                                                f"the session has no such path"))
                continue
            flow_slack = session[(start, end)][2]
            difference = flow_slack - signoff_slack
            judged.setdefault(port, []).append((difference, start, end, flow_slack, signoff_slack))
            endpoints.append((check, group_of(port, direction), port, start, end, flow_slack, signoff_slack, difference))
            if difference > BOUND:
                failures.append((difference, f"{check} {corner}: {start} -> {end} reads {flow_slack:.1f} ps in "
                                             f"the session and {signoff_slack:.1f} ps at sign-off "
                                             f"({difference:+.1f} ps)"))

        # Every port of a group, with the session's worst slack where it
        # times the port
        timed = {}
        for (start, end), (port, direction, slack) in session.items():
            timed.setdefault(port, []).append(slack)
        for port, direction in sorted(design_ports.items()):
            group = group_of(port, direction)
            if not group:
                continue
            rows = judged.get(port, [])
            slacks = timed.get(port, [])
            worst_flow = min(slacks) if slacks else None
            if rows:
                worst = max(rows)
                ports.append((check, group, port, direction, "judged", len(rows), worst_flow,
                              min(row[4] for row in rows), worst[0], f"{worst[1]} -> {worst[2]}"))
            else:
                status = "not judged" if slacks else "not timed"
                ports.append((check, group, port, direction, status, 0, worst_flow, None, None, ""))
        for port in judged:
            if port not in design_ports:
                failures.append((float("inf"), f"{check} {corner}: sign-off times port {port}, "
                                               f"which the session lacks"))

        for name, direction, pattern in GROUPS:
            members = [row for row in ports if row[0] == check and row[1] == name]
            if not members:
                raise Failure(f"no port of group {name} is timed for {check} in the session")
            listed = [row for row in members if row[4] == "judged"]
            unlisted = [row for row in members if row[4] != "judged"]
            differences = [row[7] for row in endpoints if row[0] == check and row[1] == name]
            summary.append((name, f"{check} {corner}", min((row[6] for row in members if row[6] is not None),
                                                              default=None),
                            min((row[7] for row in listed), default=None),
                            min(differences, default=None), max(differences, default=None), len(listed), unlisted))
    failures = [text for difference, text in sorted(failures, key=lambda failure: -failure[0])]
    return reference, endpoints, ports, failures, summary


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def report(folder, reference, endpoints, ports, failures, summary):
    print("Clock references (arrival in the session, ps)")
    rule = " ".join("=" * width for width in (8, 8, 44, 8, 44, 8, 7))
    print(rule)
    print(f"{'Check':8} {'Clock':8} {'Session pin':44} {'Arrival':8} {'Sign-off pin':44} {'Arrival':8} {'Shift':7}")
    print(rule)
    for check, side, corner in CHECKS:
        for clock in ("core_clk", "axi_clk"):
            flow_pin, flow_arrival = reference[(check, clock, "flow")]
            signoff_pin, signoff_arrival = reference[(check, clock, "signoff")]
            print(f"{check:8} {clock:8} {flow_pin:44} {flow_arrival:8.1f} {signoff_pin:44} {signoff_arrival:8.1f} "
                  f"{flow_arrival - signoff_arrival:+7.1f}")
    print(rule)
    print()

    print("Port groups (worst slack in ps, and the least and largest session less sign-off on a judged path)")
    rule = " ".join("=" * width for width in (20, 8, 9, 9, 8, 8, 7, 10))
    print(rule)
    print(f"{'Ports':20} {'Check':8} {'Session':>9} {'Sign-off':>9} {'Least':>8} {'Largest':>8} {'Judged':>7} "
          f"{'Not judged':>10}")
    print(rule)
    for name, check, worst_flow, worst_signoff, least, largest, judged, unlisted in summary:
        print(f"{name:20} {check:8} {figure(worst_flow):>9} {figure(worst_signoff):>9} "
              f"{'none' if least is None else f'{least:+.1f}':>8} {'none' if largest is None else f'{largest:+.1f}':>8} "
              f"{judged:7d} {len(unlisted):10d}")
    print(rule)
    for name, check, worst_flow, worst_signoff, least, largest, judged, unlisted in summary:
        if unlisted:
            names = ", ".join(f"{row[2]} {figure(row[6])}" for row in unlisted)
            print(f"not judged, {name}, {check}: {names}")
    print()

    with open(folder / "ports.tsv", "w") as channel:
        channel.write("\t".join(("check", "group", "port", "direction", "status", "endpoints", "session_ps",
                                 "signoff_ps", "largest_difference_ps", "largest_at")) + "\n")
        for row in ports:
            channel.write("\t".join(figure(value) if value is None or isinstance(value, float) else str(value)
                                    for value in row) + "\n")
    with open(folder / "endpoints.tsv", "w") as channel:
        channel.write("\t".join(("check", "group", "port", "startpoint", "endpoint", "session_ps", "signoff_ps",
                                 "difference_ps")) + "\n")
        for row in endpoints:
            channel.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value)
                                    for value in row) + "\n")
    print(f"port correlation: {folder / 'ports.tsv'}, {folder / 'endpoints.tsv'}")

    for line in failures[:SHOWN]:
        print(f"FAIL port correlation: {line}")
    if len(failures) > SHOWN:
        print(f"FAIL port correlation: and {len(failures) - SHOWN} more, in {folder / 'endpoints.tsv'}")
    judged = len(endpoints)
    if failures:
        print(f"FAIL port correlation: {len(failures)} of {judged} judged paths fail the {BOUND:.0f} ps bound")
        return 1
    print(f"port correlation: {judged} judged paths, none read more than {BOUND:.0f} ps better than sign-off")
    return 0


# With budgets loosened by a known amount, every judged path must read that
# much better than in the run on the true budgets.
def shifted(folder, baseline, loosened):
    def read(path):
        lines = read_lines(path)
        table = {}
        for line_number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 8:
                raise Failure(f"{path}:{line_number}: cannot parse '{line}'")
            table[(fields[0], fields[3], fields[4])] = number(fields[7], f"{path}:{line_number}")
        if not table:
            raise Failure(f"{path}: no judged path")
        return table

    fault = read(folder / "endpoints.tsv")
    true = read(baseline / "endpoints.tsv")
    if set(fault) != set(true):
        raise Failure("the loosened run judged other paths than the run on the true budgets")
    moved = [fault[key] - true[key] for key in true]
    off = [key for key in true if abs(fault[key] - true[key] - loosened) > 0.5]
    print(f"port correlation: the loosened budgets moved {len(moved)} judged paths by "
          f"{min(moved):+.1f} to {max(moved):+.1f} ps")
    if off:
        raise Failure(f"{len(off)} judged paths did not move by {loosened:.1f} ps, such as {off[0]}")
    caught = [key for key in true if true[key] <= BOUND < fault[key]]
    if not caught:
        raise Failure("no judged path passes on the true budgets and fails on the loosened ones")
    print(f"port correlation: {len(caught)} judged paths pass on the true budgets and fail on the loosened ones")
    return 0


def main():
    arguments = sys.argv[1:]
    try:
        if len(arguments) == 3:
            folder, signoff, layout = (pathlib.Path(argument) for argument in arguments)
            same_layout(signoff, layout)
            return report(folder, *judge(folder, signoff))
        if len(arguments) == 4 and arguments[0] == "--shifted":
            return shifted(pathlib.Path(arguments[1]), pathlib.Path(arguments[2]), number(arguments[3], "shift"))
        sys.exit("usage: port_correlation.py SESSION_FOLDER SIGNOFF_RUN LAYOUT_DEF\n"
                 "       port_correlation.py --shifted SESSION_FOLDER BASELINE_FOLDER PS")
    except Failure as failure:
        print(f"FAIL port correlation: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

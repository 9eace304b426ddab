#!/usr/bin/env python3
# ============================================================================
# report.py
# Power report by group and unit from the cell tables
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

GROUPS = ["clock", "flops", "logic", "banks"]
GROUP_TITLES = {"clock": "clock tree and gates", "flops": "flip-flops", "logic": "other logic", "banks": "banks"}
TOOL_GROUPS = {"clock": "clock", "flops": "sequential", "logic": "combinational", "banks": "macro"}
OTHER = "top/other"
TABLE_COLUMNS = ["condition", "kind", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "dynamic_mw",
                 "total_mw", "window_ns", "energy_pj"]


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_schedule(path, windows):
    schedule = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[1:]):
            raise ReportError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
        first, after, start, end = (int(field) for field in fields[1:])
        schedule[fields[0]] = {"first": first, "after": after, "cycles": after - first,
                               "ns": (end - start) / 1e6}
    for window in windows:
        if window not in schedule:
            raise ReportError(f"{path} has no {window} window")
    return schedule


def read_cells(path):
    cells = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", "group", "internal_w", "switching_w", "leakage_w"]:
        raise ReportError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or fields[2] not in GROUPS:
                raise ValueError
            cells[fields[0]] = (fields[1], fields[2], *(float(value) for value in fields[3:]))
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
    return cells


def read_totals(path):
    totals = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            totals[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
    for group in ["total", "pad", *TOOL_GROUPS.values()]:
        if group not in totals:
            raise ReportError(f"{path} has no {group} line")
    return totals


def read_activity(path):
    lines = open(path).read().splitlines()
    header = ["nets", "instances", "pins", "toggles", "unknown_nets", "unknown_share"]
    if len(lines) != 2 or lines[0].split("\t") != header:
        raise ReportError(f"{path}: not an activity summary")
    try:
        return dict(zip(header, (float(value) for value in lines[1].split("\t"))))
    except ValueError:
        raise ReportError(f"{path}:2: cannot parse '{lines[1]}'")


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return OTHER
    return name.split(".", 1)[0]


def unit_rows(units):
    """Units of one array are joined into one row, u_lane[0:15] say."""
    rows = {}
    for unit in units:
        match = re.fullmatch(r"(.+)\[(\d+)\]", unit)
        key = match.group(1) if match else unit
        rows.setdefault(key, []).append((int(match.group(2)) if match else None, unit))
    names = {}
    for key, members in rows.items():
        indices = [index for index, _ in members if index is not None]
        if indices and len(indices) == len(members):
            label = f"{key}[{min(indices)}:{max(indices)}]" if len(indices) > 1 else f"{key}[{indices[0]}]"
        else:
            label = key
        for _, unit in members:
            names[unit] = label
    return names


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0}


def add(row, cell):
    row["cells"] += 1
    row["internal"] += cell[2]
    row["switching"] += cell[3]
    row["leakage"] += cell[4]


def milliwatts(row):
    internal, switching, leakage = (1e3 * row[key] for key in ("internal", "switching", "leakage"))
    return internal, switching, leakage, internal + switching, internal + switching + leakage


def close(a, b):
    return abs(a - b) <= 1e-6 * max(abs(a), abs(b)) + 1e-12


def summarize(window, cells, totals, names):
    groups = {group: empty() for group in GROUPS}
    units = {}
    whole = empty()
    for instance, cell in cells.items():
        add(groups[cell[1]], cell)
        add(units.setdefault(names[unit_of(instance)], empty()), cell)
        add(whole, cell)

    # The cell sums must give the tool's own group totals
    for group, tool_group in TOOL_GROUPS.items():
        for index, key in enumerate(("internal", "switching", "leakage")):
            if not close(groups[group][key], totals[tool_group][index]):
                raise ReportError(f"{window}: {key} power of {group} sums to {groups[group][key]:.6e} W, "
                                  f"the tool's {tool_group} group to {totals[tool_group][index]:.6e} W")
    if not close(sum(totals["pad"]), 0.0) or not close(sum(milliwatts(whole)[:3]) / 1e3, totals["total"][3]):
        raise ReportError(f"{window}: the cell sums do not give the tool's total")
    return groups, units, whole


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table_row(condition, kind, name, row, window_ns):
    internal, switching, leakage, dynamic, total = milliwatts(row)
    return [condition, kind, name, str(row["cells"]), f"{internal:.6f}", f"{switching:.6f}", f"{leakage:.6f}",
            f"{dynamic:.6f}", f"{total:.6f}", f"{window_ns:.3f}", f"{total * window_ns:.3f}"]


def write(arguments):
    netlist, _ = read_netlist(arguments.netlist)
    dropped = set(open(arguments.dropped).read().split())
    expected = {instance.name for instance in netlist.instances if instance.name not in dropped}
    schedule = read_schedule(arguments.schedule, arguments.windows)
    names = unit_rows({unit_of(name) for name in expected})

    results = {}
    activity = {}
    for window in arguments.windows:
        cells = read_cells(os.path.join(arguments.tables, f"{window}.tsv"))
        found = {name.replace("\\", "") for name in cells}
        if found != expected:
            raise ReportError(f"{window}: the cell table has {len(found - expected)} cells not in the netlist and "
                              f"lacks {len(expected - found)}")
        totals = read_totals(os.path.join(arguments.tables, f"{window}_totals.tsv"))
        results[window] = summarize(window, cells, totals, names)
        activity[window] = read_activity(os.path.join(arguments.tables, f"{window}_activity.tsv"))

    # Bank budget of sign-off's workload figure
    budget = {}
    for item in arguments.bank_budget:
        master, value = item.split("=")
        budget[master] = float(value)
    banks = {}
    for instance in netlist.instances:
        if instance.master in budget:
            banks[instance.master] = banks.get(instance.master, 0) + 1
    budget_mw = sum(count * budget[master] for master, count in banks.items())

    # Machine-readable table
    rows = [TABLE_COLUMNS]
    for window in arguments.windows:
        groups, units, whole = results[window]
        window_ns = schedule[window]["ns"]
        rows.append(table_row(window, "total", "all", whole, window_ns))
        rows += [table_row(window, "group", group, groups[group], window_ns) for group in GROUPS]
        rows += [table_row(window, "unit", unit, units[unit], window_ns) for unit in sorted(units)]
    rows.append(["all", "budget", "banks", str(sum(banks.values())), "", "", "", "", f"{budget_mw:.6f}", "", ""])
    with open(arguments.table, "w") as output:
        output.write("".join("\t".join(row) + "\n" for row in rows))

    # Text report
    lines = []
    say = lines.append
    say("Power of csi_engine at TT from window activity")
    say("")
    say(f"Netlist      {arguments.netlist}")
    say(f"Parasitics   {arguments.spef}")
    say(f"Activity     {arguments.activity}")
    say(f"Workload     case {arguments.case}: one set of each kind, one report, then idle")
    say("Liberty      kit cells at TT (RVT, LVT, SLVT), banks by their own typical models")
    say("")

    say("1. Windows")
    say("")
    say(f"{'Condition':<10} {'Edges':>14} {'Cycles':>7} {'Length ns':>11}")
    for window in arguments.windows:
        entry = schedule[window]
        edges = f"{entry['first']}-{entry['after'] - 1}"
        say(f"{window:<10} {edges:>14} {entry['cycles']:>7} {entry['ns']:>11.3f}")
    say("")

    say("2. Summary")
    say("")
    say(f"{'Condition':<10} {'Total mW':>10} {'Dynamic mW':>11} {'Leakage mW':>11} {'Leakage share':>14} "
        f"{'Window energy pJ':>17}")
    for window in arguments.windows:
        _, _, leakage, dynamic, total = milliwatts(results[window][2])
        energy = total * schedule[window]["ns"]
        say(f"{window:<10} {total:>10.3f} {dynamic:>11.3f} {leakage:>11.3f} {100 * leakage / total:>13.1f}% "
            f"{energy:>17.1f}")
    say("")
    if "report" in results:
        _, _, leakage, _, total = milliwatts(results["report"][2])
        bank_power = milliwatts(results["report"][0]["banks"])[4]
        length = schedule["report"]["ns"]
        say(f"One report takes {total * length / 1e3:.3f} nJ over {schedule['report']['cycles']} cycles from the "
            f"START write to the last word, of which the banks take {bank_power * length / 1e3:.3f} nJ and leakage "
            f"{leakage * length / 1e3:.3f} nJ.")
    say(f"Sign-off's workload power adds a fixed bank budget of {budget_mw:.1f} mW "
        f"({', '.join(f'{count} {master} at {budget[master]:.1f} mW' for master, count in sorted(banks.items()))}), "
        "whatever the banks do. No figure of this report contains it.")
    say("")

    say("3. Power by group (mW)")
    for window in arguments.windows:
        groups, _, whole = results[window]
        say("")
        say(f"{window}")
        say(f"  {'Group':<22} {'Cells':>7} {'Internal':>9} {'Switching':>10} {'Leakage':>9} {'Dynamic':>9} {'Total':>9}")
        for group in GROUPS + ["all"]:
            row = whole if group == "all" else groups[group]
            title = "all" if group == "all" else GROUP_TITLES[group]
            internal, switching, leakage, dynamic, total = milliwatts(row)
            say(f"  {title:<22} {row['cells']:>7} {internal:>9.3f} {switching:>10.3f} {leakage:>9.3f} "
                f"{dynamic:>9.3f} {total:>9.3f}")
    say("")

    say("4. Power by unit (mW)")
    for window in arguments.windows:
        _, units, _ = results[window]
        say("")
        say(f"{window}")
        say(f"  {'Unit':<16} {'Cells':>7} {'Dynamic':>9} {'Leakage':>9} {'Total':>9}")
        for unit in sorted(units, key=lambda name: -milliwatts(units[name])[4]):
            _, _, leakage, dynamic, total = milliwatts(units[unit])
            say(f"  {unit:<16} {units[unit]['cells']:>7} {dynamic:>9.3f} {leakage:>9.3f} {total:>9.3f}")
    say("")

    say("5. Activity")
    say("")
    say("The simulator counts no toggle into or out of an unknown value, so nets that are unknown for part of "
        "a window can miss toggles there.")
    say("")
    say(f"{'Condition':<10} {'Nets':>7} {'Pins':>7} {'Net toggles':>12} {'Unknown nets':>13} {'Unknown time':>13}")
    for window in arguments.windows:
        entry = activity[window]
        say(f"{window:<10} {entry['nets']:>7.0f} {entry['pins']:>7.0f} {entry['toggles']:>12.0f} "
            f"{entry['unknown_nets']:>13.0f} {100 * entry['unknown_share']:>12.1f}%")
    say("")

    with open(arguments.text, "w") as output:
        output.write("\n".join(textwrap.fill(line, 100) if len(line) > 100 else line for line in lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--dropped", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--bank-budget", nargs="+", required=True, metavar="MASTER=MW")
    parser.add_argument("--text", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    try:
        return write(arguments)
    except (ReportError, NetlistError, OSError) as error:
        print(f"report: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

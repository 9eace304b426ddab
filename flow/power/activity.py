#!/usr/bin/env python3
# ============================================================================
# activity.py
# Window activity checked against its netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+|\S')
ENTRY = re.compile(r'\(((?:\\.|[^\s()\\"])+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\s*\)')
STATES = ("T0", "T1", "TX", "TC")
UNITS_FS = {"fs": 1, "ps": 10 ** 3, "ns": 10 ** 6, "us": 10 ** 9}


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# SAIF reader
# ----------------------------------------------------------------------------

def read_lists(path):
    """The file as nested lists of words. Net entries of the usual form are
    read first and stand as their index in the records, for speed."""
    records = []

    def keep(match):
        records.append((unescape(match.group(1)), tuple(int(match.group(index)) for index in range(2, 6))))
        return f" \0{len(records) - 1} "

    stack = [[]]
    for token in TOKEN.findall(ENTRY.sub(keep, open(path).read())):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ActivityError(f"{path}: unbalanced ')'")
            item = stack.pop()
            stack[-1].append(item)
        elif token in ('"', "\\"):
            raise ActivityError(f"{path}: cannot parse '{token}'")
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        raise ActivityError(f"{path}: not one complete SAIF file")
    return stack[0][0], records


def net_record(entry, records, path):
    if isinstance(entry, str) and entry.startswith("\0"):
        return records[int(entry[1:])]
    if not isinstance(entry, list) or not entry or not isinstance(entry[0], str):
        raise ActivityError(f"{path}: cannot parse a net entry")
    values = {}
    for item in entry[1:]:
        if not isinstance(item, list) or len(item) != 2 or not item[1].isdigit():
            raise ActivityError(f"{path}: cannot parse the activity of {entry[0]}")
        values[item[0]] = int(item[1])
    if any(state not in values for state in STATES):
        raise ActivityError(f"{path}: net {entry[0]} lacks one of {' '.join(STATES)}")
    return unescape(entry[0]), tuple(values[state] for state in STATES)


def read_saif(path):
    """Header, and the nets of every instance scope by path."""
    top, records = read_lists(path)
    if not top or top[0] != "SAIFILE":
        raise ActivityError(f"{path}: not a SAIF file")
    header = {}
    scopes = {}

    def read_instance(item, parents):
        if len(item) < 2 or not isinstance(item[1], str):
            raise ActivityError(f"{path}: instance without a name")
        scope = parents + (unescape(item[1]),)
        nets = scopes.setdefault(scope, {})
        for child in item[2:]:
            if not isinstance(child, list) or not child:
                raise ActivityError(f"{path}: cannot parse an entry of {'/'.join(scope)}")
            if child[0] == "NET":
                for entry in child[1:]:
                    name, record = net_record(entry, records, path)
                    nets[name] = record
            elif child[0] == "INSTANCE":
                read_instance(child, scope)
            else:
                raise ActivityError(f"{path}: unexpected {child[0]} in {'/'.join(scope)}")

    for item in top[1:]:
        if not isinstance(item, list) or not item:
            raise ActivityError(f"{path}: cannot parse the header")
        if item[0] == "INSTANCE":
            read_instance(item, ())
        else:
            header[item[0]] = item[1:]
    return header, scopes


def duration_fs(header, path):
    try:
        number, unit = header["TIMESCALE"]
        scale = int(number) * UNITS_FS[unit]
        return int(header["DURATION"][0]) * scale
    except (KeyError, ValueError, TypeError) as error:
        raise ActivityError(f"{path}: no readable TIMESCALE and DURATION ({error})")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def examples(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (", ..." if len(names) > count else "")


def check(arguments):
    netlist, _ = read_netlist(arguments.netlist)
    dropped = set(open(arguments.dropped).read().split())
    header, scopes = read_saif(arguments.activity)
    name = os.path.basename(arguments.activity)
    scope = tuple(arguments.scope.split("/"))
    problems = []

    # Window length
    duration = duration_fs(header, arguments.activity)
    steps = int(header["DURATION"][0])
    if duration != arguments.length_fs:
        problems.append(f"{name} lasts {duration} fs, the window {arguments.length_fs} fs")

    # Nets of the top level
    if scope not in scopes:
        raise ActivityError(f"{name} has no scope {arguments.scope}")
    nets = scopes[scope]
    expected = netlist.nets()
    missing = expected - set(nets)
    extra = set(nets) - expected
    if missing or extra:
        problems.append(f"nets of {name} do not match the netlist: {len(missing)} of the netlist's "
                        f"{len(expected)} nets missing ({examples(missing)}), {len(extra)} not in the "
                        f"netlist ({examples(extra)})")

    # Leaf instances
    children = {path[-1] for path in scopes if len(path) == len(scope) + 1 and path[:len(scope)] == scope}
    deeper = [path for path in scopes if len(path) > len(scope) + 1 and path[:len(scope)] == scope]
    instances = {instance.name for instance in netlist.instances if instance.name not in dropped}
    if children != instances:
        problems.append(f"instances of {name} do not match the netlist: {len(instances - children)} missing "
                        f"({examples(instances - children)}), {len(children - instances)} not in the netlist "
                        f"({examples(children - instances)})")
    if deeper:
        problems.append(f"{name} has {len(deeper)} scopes below the leaf cells "
                        f"({examples('/'.join(path) for path in deeper)})")

    # Every pin toggles as its net does
    pins = 0
    differing = []
    for instance in netlist.instances:
        if instance.name in dropped or instance.name not in children:
            continue
        records = scopes[scope + (instance.name,)]
        for pin, bits in instance.pins.items():
            width = len(bits)
            for position, bit in enumerate(bits):
                pin_name = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                record = records.get(pin_name)
                if bit.startswith("1'b"):
                    if bit[3] not in "01":
                        continue
                    high = steps if bit[3] == "1" else 0
                    wanted = (steps - high, high, 0, 0)
                else:
                    wanted = nets.get(bit)
                pins += 1
                if record is None or wanted is None or record != wanted:
                    differing.append(f"{instance.name}/{pin_name}")
    for left, right in netlist.assigns:
        pins += 1
        if nets.get(left) is None or nets.get(left) != nets.get(right):
            differing.append(f"assign {left}")
    if differing:
        problems.append(f"pins of {name} toggle unlike their nets in the netlist: {len(differing)} of {pins} "
                        f"({examples(differing)})")

    if problems:
        for problem in problems:
            print(f"activity: FAIL {problem}")
        return 1

    # Time at unknown values
    unknown = sum(1 for record in nets.values() if record[2] > 0)
    unknown_share = sum(record[2] for record in nets.values()) / (len(nets) * steps)
    toggles = sum(record[3] for record in nets.values())
    print(f"activity: {name} matches the netlist: {len(nets)} nets, {len(children)} instances, {pins} pins, "
          f"{duration} fs, {toggles} net toggles, {unknown} nets unknown at times "
          f"({100 * unknown_share:.1f}% of net time)")
    with open(arguments.summary, "w") as output:
        output.write("nets\tinstances\tpins\ttoggles\tunknown_nets\tunknown_share\n")
        output.write(f"{len(nets)}\t{len(children)}\t{pins}\t{toggles}\t{unknown}\t{unknown_share:.6f}\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dropped", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--length-fs", type=int, required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (ActivityError, NetlistError, OSError) as error:
        print(f"activity: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

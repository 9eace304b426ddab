#!/usr/bin/env python3
# ============================================================================
# fingerprint.py
# Base-layer fingerprint of a database from its DEF
# ============================================================================

import argparse
import gzip
import hashlib
import io
import os
import sys
import zlib

PLACED_STATUSES = ("PLACED", "FIXED", "COVER")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

def parse_component(tokens, line_number):
    """Return (name, master, x, y, orientation, status) of one statement."""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"line {line_number}: unparsed component statement: {' '.join(tokens)[:200]}")
    name = tokens[1]
    master = tokens[2]
    placement = None
    index = 3
    end = len(tokens) - 1

    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            raise ParseError(f"line {line_number}: unparsed attribute of {name}: {' '.join(tokens[index:end])[:200]}")
        keyword = tokens[index + 1]
        if keyword == "SOURCE":
            index += 3
        elif keyword in PLACED_STATUSES:
            point = tokens[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")":
                raise ParseError(f"line {line_number}: unparsed placement of {name}")
            try:
                x = int(point[1])
                y = int(point[2])
            except ValueError:
                raise ParseError(f"line {line_number}: unparsed placement of {name}") from None
            if placement is not None:
                raise ParseError(f"line {line_number}: {name} has two placements")
            placement = (str(x), str(y), point[4], keyword)
            index += 7
        elif keyword == "UNPLACED":
            if placement is not None:
                raise ParseError(f"line {line_number}: {name} has two placements")
            placement = ("-", "-", "-", keyword)
            index += 2
        else:
            # Weights, halos, regions and properties are not expected in a
            # released database, and each would need its own field.
            raise ParseError(f"line {line_number}: attribute {keyword} of {name} is not handled")

    if index != end:
        raise ParseError(f"line {line_number}: unparsed end of component {name}")
    if placement is None:
        raise ParseError(f"line {line_number}: {name} has no placement status")
    return (name, master) + placement


def read_def(path):
    """Stream the DEF up to the end of COMPONENTS and return its header and cells."""
    header = {"design": None, "units": None, "diearea": None}
    cells = {}
    declared = None
    inside = False
    finished = False
    pending = []
    pending_line = 0

    with open(path, "r", encoding="ascii", errors="strict") as stream:
        for line_number, line in enumerate(stream, 1):
            if not inside:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "DESIGN" and len(tokens) >= 2:
                    header["design"] = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) >= 4:
                    header["units"] = tokens[3]
                elif tokens[0] == "DIEAREA":
                    header["diearea"] = " ".join(tokens[1:-1] if tokens[-1] == ";" else tokens[1:])
                elif tokens[0] == "COMPONENTS":
                    if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                        raise ParseError(f"line {line_number}: unparsed COMPONENTS header")
                    declared = int(tokens[1])
                    inside = True
                continue

            tokens = line.split()
            if not tokens:
                continue
            if not pending and tokens[0] == "END":
                if tokens[1:] != ["COMPONENTS"]:
                    raise ParseError(f"line {line_number}: unparsed line in COMPONENTS: {line.strip()[:200]}")
                finished = True
                break

            # A statement may run over several lines and ends at a lone ';'.
            if tokens[-1] != ";" and tokens[-1].endswith(";"):
                tokens[-1] = tokens[-1][:-1]
                tokens.append(";")
            if not pending:
                pending_line = line_number
            pending.extend(tokens)
            if pending[-1] != ";":
                continue
            record = parse_component(pending, pending_line)
            pending = []
            if record[0] in cells:
                raise ParseError(f"line {pending_line}: component {record[0]} appears twice")
            cells[record[0]] = record[1:]

    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if not finished:
        raise ParseError(f"{path}: COMPONENTS section not closed")
    if len(cells) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} cells, the section holds {len(cells)}")
    for key, value in header.items():
        if value is None:
            raise ParseError(f"{path}: no {key.upper()} statement before COMPONENTS")
    return header, cells


def cell_lines(cells):
    return [" ".join((name,) + cells[name]) + "\n" for name in sorted(cells)]


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode("ascii"))
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

def write(arguments):
    header, cells = read_def(arguments.def_file)
    lines = cell_lines(cells)
    sha = digest(lines)
    command = " ".join(["eco/fingerprint.py", "write", arguments.def_file, arguments.output])

    text = io.StringIO()
    text.write("# Base-layer fingerprint, generated, not edited\n")
    text.write(f"# command  {command}\n")
    text.write(f"# design   {header['design']}\n")
    text.write(f"# units    {header['units']} per um\n")
    text.write(f"# diearea  {header['diearea']}\n")
    text.write("# columns  name master x y orientation status\n")
    text.write(f"# cells    {len(lines)}\n")
    text.write(f"# sha256   {sha}\n")
    text.writelines(lines)

    # No name and a zero time in the gzip header, so reruns give equal bytes.
    temporary = arguments.output + ".new"
    with open(temporary, "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=9, mtime=0) as packed:
            packed.write(text.getvalue().encode("ascii"))
    os.replace(temporary, arguments.output)

    print(f"fingerprint: {arguments.output} from {arguments.def_file}, design {header['design']}")
    print(f"fingerprint: {len(lines)} cells, sha256 {sha}")
    return 0


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_fingerprint(path):
    header = {}
    cells = {}
    lines = []
    with gzip.open(path, "rt", encoding="ascii") as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("#"):
                fields = line[1:].split(None, 1)
                if len(fields) == 2:
                    header[fields[0]] = fields[1].strip()
                continue
            if not line.endswith("\n"):
                raise ParseError(f"{path} line {line_number}: cut short")
            fields = line.split()
            if len(fields) != 6:
                raise ParseError(f"{path} line {line_number}: unparsed cell line: {line.strip()[:200]}")
            if fields[0] in cells:
                raise ParseError(f"{path} line {line_number}: {fields[0]} appears twice")
            cells[fields[0]] = tuple(fields[1:])
            lines.append(line)

    for key in ("design", "units", "diearea", "cells", "sha256"):
        if key not in header:
            raise ParseError(f"{path}: no '# {key}' line")
    if header["cells"] != str(len(lines)):
        raise ParseError(f"{path}: records {header['cells']} cells, holds {len(lines)}")
    if digest(lines) != header["sha256"]:
        raise ParseError(f"{path}: cell lines do not match the recorded sha256, the file is damaged")
    return header, cells


def describe(record):
    master, x, y, orientation, status = record
    return f"{master} ({x} {y}) {orientation} {status}"


def check(arguments):
    reference_header, reference = read_fingerprint(arguments.fingerprint)
    print(f"fingerprint: {arguments.fingerprint}, design {reference_header['design']}, "
          f"{len(reference)} cells, sha256 {reference_header['sha256']}")

    header, cells = read_def(arguments.def_file)
    sha = digest(cell_lines(cells))
    print(f"fingerprint: {arguments.def_file}, design {header['design']}, {len(cells)} cells, sha256 {sha}")

    failures = 0
    for key, recorded in (("design", reference_header["design"]),
                          ("units", reference_header["units"].split()[0]),
                          ("diearea", reference_header["diearea"])):
        if header[key] != recorded:
            print(f"fingerprint: FAIL {key} is {header[key]}, was {recorded}")
            failures += 1

    missing = sorted(set(reference) - set(cells))
    added = sorted(set(cells) - set(reference))
    changed = sorted(name for name in set(reference) & set(cells) if reference[name] != cells[name])

    fields = ("master", "place", "place", "orientation", "status")
    kinds = {"master": 0, "place": 0, "orientation": 0, "status": 0}
    shown = 0
    limit = arguments.limit

    for name in missing:
        if shown < limit:
            print(f"fingerprint: missing  {name} {describe(reference[name])}")
            shown += 1
    for name in added:
        if shown < limit:
            print(f"fingerprint: added    {name} {describe(cells[name])}")
            shown += 1
    for name in changed:
        differences = sorted({fields[index] for index in range(5) if reference[name][index] != cells[name][index]})
        for difference in differences:
            kinds[difference] += 1
        if shown < limit:
            print(f"fingerprint: changed  {name} ({', '.join(differences)}) "
                  f"{describe(reference[name])} -> {describe(cells[name])}")
            shown += 1

    total = len(missing) + len(added) + len(changed)
    if total > shown:
        print(f"fingerprint: {total - shown} more differences not listed (limit {limit})")

    if total or failures:
        print(f"fingerprint check: FAIL, {len(missing)} missing, {len(added)} added, {len(changed)} changed "
              f"(master {kinds['master']}, place {kinds['place']}, orientation {kinds['orientation']}, "
              f"status {kinds['status']}) of {len(reference)} cells")
        return 1
    print(f"fingerprint check: pass, {len(cells)} cells match in master, place, orientation and status")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Base-layer fingerprint of a DEF")
    commands = parser.add_subparsers(dest="command", required=True)

    write_parser = commands.add_parser("write", help="write the fingerprint of a DEF")
    write_parser.add_argument("def_file", metavar="DEF")
    write_parser.add_argument("output", metavar="OUT.gz")

    check_parser = commands.add_parser("check", help="check a DEF against a fingerprint")
    check_parser.add_argument("def_file", metavar="DEF")
    check_parser.add_argument("fingerprint", metavar="FINGERPRINT.gz")
    check_parser.add_argument("--limit", type=int, default=50, help="differences listed (default 50)")

    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            return write(arguments)
        return check(arguments)
    except (OSError, EOFError, UnicodeError, zlib.error, ParseError) as error:
        label = "fingerprint check" if arguments.command == "check" else "fingerprint"
        print(f"{label}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

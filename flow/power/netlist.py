#!/usr/bin/env python3
# ============================================================================
# netlist.py
# Layout netlist reader and its simulation copy
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
                   re.DOTALL)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

def tokenize(text):
    """Tokens as (kind, text, offset). Escaped names lose their backslash."""
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped[1:], match.start()))
        elif name is not None:
            tokens.append(("keyword" if name in KEYWORDS else "name", name, match.start()))
        elif constant is not None:
            tokens.append(("constant", constant, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        elif other is not None:
            tokens.append(("punct", other, match.start()))
    return tokens


class Cursor:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (text is not None and token[1] != text):
            wanted = text if text is not None else kind
            raise NetlistError(f"{self.path}: expected {wanted} at offset {token[2]}, found '{token[1]}'")
        self.index += 1
        return token


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.buses = {}
        self.wires = set()
        self.assigns = []
        self.instances = []

    def nets(self):
        """Every net bit of the top level, ports included."""
        names = set(self.wires)
        for _, bits in self.ports.values():
            names.update(bits)
        return names


def read_range(cursor):
    if cursor.peek()[1] != "[":
        return None
    cursor.take("punct", "[")
    msb = int(cursor.take("number")[1])
    cursor.take("punct", ":")
    lsb = int(cursor.take("number")[1])
    cursor.take("punct", "]")
    return msb, lsb


def range_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_expression(cursor, netlist):
    """Net bits of one connection, most significant first. Constants stay as text."""
    kind, text, _ = cursor.peek()
    if text == "{":
        cursor.take()
        bits = read_expression(cursor, netlist)
        while cursor.peek()[1] == ",":
            cursor.take()
            bits += read_expression(cursor, netlist)
        cursor.take("punct", "}")
        return bits
    if kind == "constant":
        cursor.take()
        width, value = text.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base != "b":
            raise NetlistError(f"{cursor.path}: constant {text} is not binary")
        digits = digits.rjust(int(width), digits[0] if digits[0] in "xXzZ" else "0")[-int(width):]
        return [f"1'b{digit.lower()}" for digit in digits]
    name = cursor.take("name")[1]
    if cursor.peek()[1] == "[":
        cursor.take()
        msb = int(cursor.take("number")[1])
        if cursor.peek()[1] == ":":
            cursor.take()
            lsb = int(cursor.take("number")[1])
            cursor.take("punct", "]")
            return range_bits(name, (msb, lsb))
        cursor.take("punct", "]")
        return [f"{name}[{msb}]"]
    return list(netlist.buses.get(name, [name]))


def read_netlist(path):
    text = open(path).read()
    cursor = Cursor(tokenize(text), path)
    netlist = Netlist()
    cursor.take("keyword", "module")
    netlist.top = cursor.take("name")[1]
    if cursor.peek()[1] == "(":
        while cursor.take()[1] != ")":
            pass
    cursor.take("punct", ";")

    while True:
        kind, word, offset = cursor.peek()
        if word == "endmodule":
            cursor.take()
            break
        if kind == "end":
            raise NetlistError(f"{path}: no endmodule")

        # Declarations
        if word in ("input", "output", "inout", "wire"):
            cursor.take()
            bounds = read_range(cursor)
            while True:
                name = cursor.take("name")[1]
                bits = range_bits(name, bounds)
                if word == "wire":
                    if name not in netlist.ports:
                        netlist.wires.update(bits)
                else:
                    netlist.ports[name] = (word, bits)
                if bounds is not None:
                    netlist.buses[name] = bits
                if cursor.peek()[1] != ",":
                    break
                cursor.take()
            cursor.take("punct", ";")
            continue

        # Continuous assignments between nets
        if word == "assign":
            cursor.take()
            left = read_expression(cursor, netlist)
            cursor.take("punct", "=")
            right = read_expression(cursor, netlist)
            cursor.take("punct", ";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assignment of unequal widths at offset {offset}")
            netlist.assigns.extend(zip(left, right))
            continue

        # Instances
        if kind != "name":
            raise NetlistError(f"{path}: unexpected '{word}' at offset {offset}")
        master = cursor.take("name")[1]
        name = cursor.take("name")[1]
        pins = {}
        cursor.take("punct", "(")
        while cursor.peek()[1] != ")":
            if cursor.peek()[1] != ".":
                raise NetlistError(f"{path}: instance {name} has a connection by position")
            cursor.take()
            pin = cursor.take("name")[1]
            cursor.take("punct", "(")
            pins[pin] = [] if cursor.peek()[1] == ")" else read_expression(cursor, netlist)
            cursor.take("punct", ")")
            if cursor.peek()[1] == ",":
                cursor.take()
        cursor.take("punct", ")")
        end = cursor.take("punct", ";")[2] + 1
        netlist.instances.append(Instance(master, name, pins, (offset, end)))

    return netlist, text


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)^\s*endmodule\b", re.DOTALL | re.MULTILINE)
MODEL_TOKEN = re.compile(r"\[[^\]]*\]|[A-Za-z_][A-Za-z0-9_$]*|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "logic", "reg", "signed", "unsigned")


def model_ports(body):
    """Port directions from ANSI headers and from body declarations."""
    ports = {}
    direction = None
    for token in MODEL_TOKEN.findall(body):
        if token in DIRECTIONS:
            direction = token
        elif direction is None or token in TYPES or token.startswith("[") or token == ",":
            continue
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            ports[token] = direction
        else:
            direction = None
    return ports


# An output counts as driven where it is assigned. The models from Liberty
# and the project's own models drive every output that way, and a structural
# model would need another reader.
def read_models(paths):
    """Ports and driven outputs of every module of the model files."""
    models = {}
    for path in paths:
        text = COMMENT.sub("", open(path).read())
        for match in MODULE.finditer(text):
            name, body = match.group(1).lstrip("\\"), match.group(2)
            ports = model_ports(body)
            outputs = [port for port, direction in ports.items() if direction == "output"]
            driven = [port for port in outputs
                      if re.search(rf"(\bassign\s+{port}\b|\b{port}\s*(\[[^\]]*\])?\s*<?=(?!=))", body)]
            if name in models:
                raise NetlistError(f"{path}: module {name} is defined twice")
            models[name] = {"ports": ports, "outputs": outputs, "driven": driven, "file": path}
    return models


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------

def prepare(arguments):
    netlist, text = read_netlist(arguments.netlist)
    models = read_models(arguments.models)
    renames = [(re.compile(pattern), module) for pattern, module in
               (item.split("=", 1) for item in arguments.rename)]
    problems = []

    # Masters and their models
    masters = {}
    for instance in netlist.instances:
        masters.setdefault(instance.master, []).append(instance)
    model_of = {}
    physical = set()
    for master, instances in sorted(masters.items()):
        module = master
        for pattern, renamed in renames:
            if pattern.fullmatch(master):
                module = renamed
        if module in models:
            model_of[master] = module
        elif all(not any(instance.pins.values()) for instance in instances):
            physical.add(master)
        else:
            problems.append(f"master {master} ({len(instances)} instances) has no simulation model")

    # Every output driven, every pin known
    for master, module in sorted(model_of.items()):
        model = models[module]
        missing = sorted(set(model["outputs"]) - set(model["driven"]))
        if missing:
            problems.append(f"model {module} of {master} ({model['file']}) drives no value on {', '.join(missing)}")
        pins = set()
        for instance in masters[master]:
            pins.update(instance.pins)
        unknown = sorted(pins - set(model["ports"]))
        if unknown:
            problems.append(f"model {module} of {master} has no pin {', '.join(unknown)}")

    if problems:
        for problem in problems:
            print(f"models: FAIL {problem}")
        return 1

    # Copy with renamed masters and without the physical cells
    pieces = []
    position = 0
    dropped = []
    for instance in netlist.instances:
        start, end = instance.span
        pieces.append(text[position:start])
        if instance.master in physical:
            dropped.append(instance.name)
        else:
            module = model_of[instance.master]
            skip = len(instance.master) + (1 if text[start] == "\\" else 0)
            pieces.append(module + text[start + skip:end])
        position = end
    pieces.append(text[position:])
    with open(arguments.output, "w") as output:
        output.write("".join(pieces))
    with open(arguments.dropped, "w") as output:
        output.write("".join(f"{name}\n" for name in dropped))

    used = sorted(set(model_of.values()))
    print(f"models: {len(netlist.instances)} instances of {len(masters)} masters, "
          f"{len(used)} models, {len(dropped)} physical cells of {len(physical)} masters left out")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="PATTERN=MODULE")
    parser.add_argument("--output", required=True)
    parser.add_argument("--dropped", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments)
    except NetlistError as error:
        print(f"models: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

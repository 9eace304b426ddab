#!/usr/bin/env python3
# ============================================================================
# cones.py
# Changed register cones between a database and a new netlist
# ============================================================================

"""Finds the registers, macro inputs and output ports whose logic differs
between the database and the netlist of the changed RTL, and writes the
cells and connections that bring the new logic into the database.

Both designs are simulated on the same random values of their ports,
register states and macro outputs, matched by name. A net of the new
netlist whose values equal those of a net of the database is taken from
the database. Every other cell of a changed cone is copied.
"""

import argparse
import fnmatch
import gzip
import re
import sys
import zlib
from collections import Counter, defaultdict

import numpy

WORDS = 64
PATTERNS = 64 * WORDS
MASK = numpy.uint64(0xFFFFFFFFFFFFFFFF)

# A net must take each value this often before it is matched by value
MIN_COUNT = 32


def fail(text):
    print(f"cones: FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*);')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.next_state = None
        self.state = None
        self.sequential = False


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    stack = []
    cell = None
    pin = None
    for match in TOKEN.finditer(text):
        group, args, close, key, value = match.groups()
        if group:
            args = args.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = Cell(args)
                cell.sequential = macro
                cells[args] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = args
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
                cell.state = [name.strip().strip('"') for name in args.split(",")]
            continue
        if close:
            if stack:
                left = stack.pop()
                if left == "cell":
                    cell = None
                elif left in ("pin", "bus") and len(stack) == 2:
                    pin = None
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        if key == "direction" and pin is not None and len(stack) == 3:
            cell.direction[pin] = value
        elif key == "function" and pin is not None and len(stack) == 3:
            cell.function[pin] = value
        elif key == "clock" and pin is not None and value == "true":
            cell.clock_pins.add(pin)
        elif key == "next_state":
            cell.next_state = value
        elif key == "clock_gating_integrated_cell":
            cell.sequential = True


# Liberty Boolean expressions into Python ones on bit vectors
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONES = numpy.full(WORDS, MASK, dtype=numpy.uint64)
COMPILED = {}


def evaluate(expression, values):
    code = COMPILED.get(expression)
    if code is None:
        code = compile(compile_function(expression), expression, "eval")
        COMPILED[expression] = code
    return eval(code, {"ZERO": ZERO, "ONES": ONES}, {"v": values})


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.names = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.position = {}

    def add_instance(self, name, master, pins):
        key = plain(name)
        self.instances[key] = (master, pins)
        self.names[key] = name

    def link(self, cells):
        for key, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no Liberty cell {master} for {key}")
            for pin, net in pins.items():
                direction = cell.direction.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"no pin {pin} on {master}")
                if direction == "output":
                    self.driver[net] = (key, pin)
                else:
                    self.loads[net].append((key, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))


def read_connectivity(path):
    design = Design()
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "port":
                design.ports[fields[1]] = (fields[2].lower(), fields[3])
            elif fields[0] == "inst":
                current = (fields[1], fields[2], {})
                design.add_instance(*current)
                design.position[plain(fields[1])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "pin":
                current[2][fields[1]] = fields[2]
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return design


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    match = re.fullmatch(r"\d+'b([01])", text)
    if match:
        return f"const{match.group(1)}"
    return text


def read_netlist(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    declared = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if match:
            kind, high, low, names = match.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    declared[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        declared[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            fail(f"assignment in {path}: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                bits = re.findall(IDENTIFIER, value[1:-1] + " ")
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(net)
            elif value:
                if not re.fullmatch(IDENTIFIER, value + " ") and not re.fullmatch(IDENTIFIER, value):
                    fail(f"unparsed connection .{pin}({value[:40]}) of {name}")
                pins[pin] = net_name(value)
        design.add_instance(name.lstrip("\\").strip(), master, pins)
    for name, kind in declared.items():
        design.ports[name] = (kind, name)
    return design


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Each word of a signal's patterns is drawn with a chance of a one of 1/2,
# 1/16, 15/16, 1/4, 3/4, 1/256 or 255/256. The chance is chosen at random
# for each word and bus, so that the bits of one bus share it, and a decode
# of a whole bus, such as one register address, is also hit.
BIAS = [(1, False), (1, False), (4, False), (4, True), (2, False), (2, True), (8, False), (8, True)]


def random_vector(key, seed):
    generator = numpy.random.default_rng([zlib.crc32(key.encode()), seed])
    draws = generator.integers(0, 2**64, size=(8, WORDS), dtype=numpy.uint64)
    bus = re.sub(r"\[\d+\]", "", key)
    modes = numpy.random.default_rng([zlib.crc32(bus.encode()), seed]).integers(0, len(BIAS), size=WORDS)
    vector = numpy.empty(WORDS, dtype=numpy.uint64)
    for word in range(WORDS):
        count, union = BIAS[modes[word]]
        value = draws[0, word]
        for draw in range(1, count):
            value = (value | draws[draw, word]) if union else (value & draws[draw, word])
        vector[word] = value
    return vector


class Simulation:
    def __init__(self, design, cells, holds, seed):
        self.design = design
        self.cells = cells
        self.holds = holds
        self.seed = seed
        self.values = {"const0": ZERO, "const1": ONES}

    def state(self, key):
        return random_vector("state " + key, self.seed)

    def source_value(self, net):
        """Value of a net driven by a port or a state element, else None."""
        driver = self.design.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        key, pin = driver
        if key == "port":
            if pin in self.holds:
                return ONES if self.holds[pin] else ZERO
            return random_vector("port " + pin, self.seed)
        master, pins = self.design.instances[key]
        cell = self.cells[master]
        if not cell.sequential:
            return None
        function = cell.function.get(pin)
        if cell.state and function in cell.state:
            value = self.state(key)
            return value if function == cell.state[0] else ~value
        return random_vector(f"output {key} {pin}", self.seed)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.source_value(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            key, pin = self.design.driver[current]
            master, pins = self.design.instances[key]
            cell = self.cells[master]
            missing = [n for p, n in pins.items()
                       if cell.direction.get(p) == "input" and n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    fail(f"combinational loop near {current}")
                continue
            inputs = {p: self.values[n] for p, n in pins.items() if cell.direction.get(p) == "input"}
            self.values[current] = evaluate(cell.function[pin], inputs)
            stack.pop()
        return self.values[net]

    def levels(self, buffers=False):
        """Logic depth of every net: gates from a port or state element,
        with buffers and delay cells counted only if asked."""
        depth = {}
        for net in self.design.driver:
            if net in depth:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                driver = self.design.driver.get(current)
                if driver is None or driver[0] == "port" or self.cells[self.design.instances[driver[0]][0]].sequential:
                    depth[current] = 0
                    stack.pop()
                    continue
                master, pins = self.design.instances[driver[0]]
                cell = self.cells[master]
                inputs = [n for p, n in pins.items() if cell.direction.get(p) == "input" and n not in ("const0", "const1")]
                missing = [n for n in inputs if n not in depth]
                if missing:
                    stack.extend(missing)
                    continue
                step = 0 if master.startswith(("BUF", "HB")) and not buffers else 1
                depth[current] = step + max((depth[n] for n in inputs), default=0)
                stack.pop()
        return depth

    def targets(self, ignored):
        """Next state of every state element, inputs of macros and gates, and
        output ports."""
        result = {}
        for key, (master, pins) in self.design.instances.items():
            cell = self.cells[master]
            if not cell.sequential:
                continue
            if cell.next_state:
                inputs = {p: self.value(n) for p, n in pins.items() if cell.direction.get(p) == "input"}
                result[(key, "next")] = evaluate(cell.next_state, inputs)
                continue
            for pin, net in pins.items():
                if cell.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "input" \
                        and pin not in cell.clock_pins:
                    result[(key, pin)] = self.value(net)
        for name, (direction, net) in self.design.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(name, p) for p in ignored):
                result[("port", name)] = self.value(net)
        return result


def signature(value):
    return value.tobytes()


def informative(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return MIN_COUNT <= ones <= PATTERNS - MIN_COUNT


# ----------------------------------------------------------------------------
# Transfer
# ----------------------------------------------------------------------------

def odb_name(name):
    """Instance name as the database stores it: brackets inside an escaped
    name are escaped, a bus bit of a port is not."""
    return re.sub(r"([\[\]])", r"\\\1", name)


class Transfer:
    def __init__(self, base, new, base_sim, new_sim, cells, flavour):
        self.base = base
        self.new = new
        self.base_sim = base_sim
        self.new_sim = new_sim
        self.cells = cells
        self.flavour = flavour
        self.mapped = {}
        self.cells_added = []
        self.registers_added = []
        self.reused = 0
        self.site = None
        self.base_levels = base_sim.levels()
        self.base_depths = base_sim.levels(buffers=True)
        self.new_levels = new_sim.levels()
        self.old_cone = set()

        self.by_value = defaultdict(list)
        for net in base.driver:
            driver = base.driver[net]
            if driver[0] != "port" and self.is_clock(base, driver[0]):
                continue
            value = base_sim.values.get(net)
            if value is not None and informative(value):
                self.by_value[signature(value)].append(net)
        for nets in self.by_value.values():
            nets.sort()

    def cone_of(self, nets):
        """Nets of the database in the fan-in of these nets, back to ports
        and state elements. The old cone's nets are taken first, because
        they already reach the register in time."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = self.base.instances[driver[0]]
            cell = self.cells[master]
            if cell.sequential:
                continue
            stack.extend(n for p, n in pins.items() if cell.direction.get(p) == "input")
        return found


    def distance(self, net):
        """Distance of a database net's driver from the cone being copied."""
        driver = self.base.driver[net]
        if driver[0] == "port" or self.site is None:
            return (0.0, net)
        x, y = self.base.position[driver[0]]
        return (abs(x - self.site[0]) + abs(y - self.site[1]), net)

    def is_clock(self, design, key):
        master = design.instances[key][0]
        return master.startswith(("ICG", "TIE")) or "clknet" in " ".join(design.instances[key][1].values())

    def master(self, name):
        result = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_" + self.flavour, name)
        if result not in self.cells:
            fail(f"no cell {result}")
        return result

    def net(self, net):
        """Database net that carries the new netlist's net."""
        if net in self.mapped:
            return self.mapped[net]
        if net in ("const0", "const1"):
            self.mapped[net] = net
            return net
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        key, pin = driver
        if key == "port":
            # The port's input buffer, not the port itself, feeds logic
            result = self.base.ports[pin][1]
            value = self.new_sim.value(net)
            if informative(value):
                copies = [candidate for candidate in self.by_value.get(signature(value), [])
                          if candidate != result]
                if copies:
                    result = min(copies, key=lambda candidate: (candidate not in self.old_cone,
                                                                self.base_depths.get(candidate, 0),
                                                                self.distance(candidate)))
        elif key in self.base.instances and self.cells[self.new.instances[key][0]].sequential \
                and pin in self.base.instances[key][1]:
            # A register's output, or a buffered copy of it that the old
            # cone already uses
            result = self.base.instances[key][1][pin]
            value = self.new_sim.value(net)
            if informative(value):
                copies = [candidate for candidate in self.by_value.get(signature(value), [])
                          if candidate in self.old_cone]
                if copies:
                    result = min(copies, key=lambda candidate: (self.base_depths.get(candidate, 0),
                                                                self.distance(candidate)))
        else:
            result = None
            value = self.new_sim.value(net)
            if informative(value):
                # A net of the database is taken only where it is no deeper
                # than the new netlist's, so that the copied cone is no
                # slower than synthesis made it.
                candidates = [candidate for candidate in self.by_value.get(signature(value), [])
                              if self.base_levels.get(candidate, 0) <= self.new_levels.get(net, 0)]
                if candidates:
                    result = min(candidates, key=lambda candidate: (candidate not in self.old_cone,
                                                                    self.base_levels.get(candidate, 0),
                                                                    self.base_depths.get(candidate, 0),
                                                                    self.distance(candidate)))
                    self.reused += 1
            if result is None:
                if self.cells[self.new.instances[key][0]].sequential:
                    fail(f"state element {key} of the new netlist is unknown to the database")
                result = self.copy(key)[pin]
        self.mapped[net] = result
        return result

    def copy(self, key):
        """Copies a combinational cell and returns its output nets."""
        master, pins = self.new.instances[key]
        cell = self.cells[master]
        name = f"eco_{len(self.cells_added) + 1}"
        outputs = {}
        for pin, net in pins.items():
            if cell.direction.get(pin) == "output":
                outputs[pin] = f"{name}_{pin.lower()}"
                self.mapped[net] = outputs[pin]
        connections = dict(outputs)
        entry = [name, self.master(master), connections, key]
        self.cells_added.append(entry)
        for pin, net in pins.items():
            if cell.direction.get(pin) == "input":
                connections[pin] = self.net(net)
        return outputs

    def add_register(self, key):
        master, pins = self.new.instances[key]
        cell = self.cells[master]
        name = odb_name(key)
        connections = {}
        for pin, net in pins.items():
            if cell.direction.get(pin) == "output":
                connections[pin] = f"eco_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_{pin.lower()}"
                self.mapped[net] = connections[pin]
        entry = [name, self.master(master), connections, key]
        self.registers_added.append(entry)
        return entry

    def connect_register(self, entry):
        key = entry[3]
        master, pins = self.new.instances[key]
        cell = self.cells[master]
        for pin, net in pins.items():
            if cell.direction.get(pin) == "input" and pin not in cell.clock_pins:
                entry[2][pin] = self.net(net)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--base", required=True, help="connectivity of the database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--ignore-output", action="append", default=[])
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells, False)
    for path in arguments.macro_liberty:
        read_liberty(path, cells, True)
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    base = read_connectivity(arguments.base)
    new = read_netlist(arguments.new)
    base.link(cells)
    new.link(cells)

    base_sim = Simulation(base, cells, holds, arguments.seed)
    new_sim = Simulation(new, cells, holds, arguments.seed)
    base_targets = base_sim.targets(arguments.ignore_output)
    new_targets = new_sim.targets(arguments.ignore_output)
    for net in base.driver:
        base_sim.value(net)

    # Changed targets
    changed = []
    added = []
    for target, value in sorted(new_targets.items()):
        if target not in base_targets:
            if target[0] in base.instances or target[0] == "port":
                fail(f"{target} has no counterpart in the database")
            added.append(target)
        elif signature(value) != signature(base_targets[target]):
            changed.append(target)
    missing = sorted(t for t in base_targets if t not in new_targets
                     and t[0] not in ("port",) and t[0] in new.instances)
    dropped = sorted({t[0] for t in base_targets if t[0] != "port" and t[0] not in new.instances})
    if missing:
        fail(f"targets of the database missing from the new netlist: {missing[:5]}")

    transfer = Transfer(base, new, base_sim, new_sim, cells, arguments.flavour)
    # The cones of new registers are copied near the changed registers of
    # their unit, and every other cone near its own register.
    def unit(key):
        match = re.match(r"(u_[^./]+)[./]", key)
        return match.group(1) if match else "top"

    new_registers = sorted({key for key, pin in added})
    entries = [transfer.add_register(key) for key in new_registers]
    def old_inputs(key, pin):
        master, pins = base.instances[key]
        cell = cells[master]
        if pin == "next":
            return [n for p, n in pins.items() if p == "D"]
        return [pins[pin]]

    for entry in entries:
        transfer.old_cone = transfer.cone_of(sum((old_inputs(key, pin) for key, pin in changed
                                                  if key != "port" and unit(key) == unit(entry[3])), []))
        near = [base.position[key] for key, pin in changed
                if key != "port" and unit(key) == unit(entry[3])]
        transfer.site = (sum(x for x, y in near) / len(near), sum(y for x, y in near) / len(near)) \
            if near else None
        transfer.connect_register(entry)

    reconnect = []
    for key, pin in changed:
        master, pins = new.instances[key] if key != "port" else (None, None)
        if key == "port":
            fail(f"output port {pin} changed; ports are not patched")
        cell = cells[master]
        if pin == "next":
            data = [p for p in ("D",) if p in pins]
            if not data:
                fail(f"{key}: no data pin")
            pin = data[0]
        transfer.site = base.position[key]
        transfer.old_cone = transfer.cone_of(old_inputs(key, pin))
        net = transfer.net(pins[pin])
        reconnect.append((base.names[key], pin, net))

    # Dead cells of the database
    loads = Counter()
    for net, pins in base.loads.items():
        loads[net] = len(pins)
    for name, pin, net in reconnect:
        old = base.instances[plain(name)][1][pin]
        loads[old] -= 1
        loads[net] += 1
    for entry in transfer.cells_added + transfer.registers_added:
        for pin, net in entry[2].items():
            cell = cells[entry[1]]
            if cell.direction.get(pin) == "input":
                loads[net] += 1
    removed = []
    queue = [net for net in loads if loads[net] == 0]
    while queue:
        net = queue.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        key = driver[0]
        master, pins = base.instances[key]
        cell = cells[master]
        if cell.sequential or key in removed:
            continue
        outputs = [n for p, n in pins.items() if cell.direction.get(p) == "output"]
        if any(loads[n] > 0 for n in outputs):
            continue
        removed.append(key)
        for pin, input_net in pins.items():
            if cell.direction.get(pin) == "input":
                loads[input_net] -= 1
                if loads[input_net] == 0:
                    queue.append(input_net)

    # Tcl data for the insertion stage
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by eco/cones.py, do not edit\n\n")
        handle.write("set eco_registers {\n")
        for name, master, pins, key in transfer.registers_added:
            handle.write(f"    {{{{{name}}} {master} {tcl_list(sum(([p, n] for p, n in sorted(pins.items())), []))}}}\n")
        handle.write("}\n\nset eco_cells {\n")
        for name, master, pins, key in transfer.cells_added:
            handle.write(f"    {{{name} {master} {tcl_list(sum(([p, n] for p, n in sorted(pins.items())), []))}}}\n")
        handle.write("}\n\nset eco_reconnect {\n")
        for name, pin, net in reconnect:
            handle.write(f"    {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n\nset eco_removed {\n")
        for key in removed:
            handle.write(f"    {{{base.names[key]}}}\n")
        handle.write("}\n")

    # Report
    with open(arguments.report, "w") as handle:
        handle.write(f"patterns            {PATTERNS}\n")
        handle.write(f"targets compared    {len(new_targets)}\n")
        handle.write(f"changed             {len(changed)}\n")
        for key, pin in changed:
            handle.write(f"  changed  {key} {pin}\n")
        handle.write(f"new registers       {len(new_registers)}\n")
        for key in new_registers:
            handle.write(f"  new      {key}\n")
        handle.write(f"dropped registers   {len(dropped)}\n")
        for key in dropped:
            handle.write(f"  dropped  {key}\n")
        handle.write(f"cells added         {len(transfer.cells_added) + len(transfer.registers_added)}\n")
        kinds = Counter((unit(key), master) for name, master, pins, key in
                        transfer.cells_added + transfer.registers_added)
        for (where, master), count in sorted(kinds.items()):
            handle.write(f"  {where:<10} {master:<28} {count}\n")
        handle.write(f"nets reused by value {transfer.reused}\n")
        handle.write(f"cells removed       {len(removed)}\n")
        for key in removed:
            handle.write(f"  removed  {key} {base.instances[key][0]}\n")
    print(open(arguments.report).read(), end="")
    if dropped:
        fail(f"{len(dropped)} state elements of the database are not in the new netlist")


if __name__ == "__main__":
    main()

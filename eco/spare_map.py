#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Logic of a metal-only change mapped onto spare cells
# ============================================================================

"""Maps the gates of a mapping file onto unused spare cells of the
database, checks by simulation that the rewired database computes what the
netlist of the changed RTL computes, and writes the edits for the layout.

Mapping file lines:
    gate NAME KIND PIN=SOURCE ...  [near=GATE] [island=ISLAND]
    drive NAME INSTANCE PIN
    swap NAME FLAVOUR
SOURCE is a net of the database, another gate's name or "tie" (the input
stays on its island's tie net). "drive" moves an input pin of the database
onto the gate's output, and "swap" gives a gate's spare another flavour
(R, L or SL), which changes its base layers. A gate with near=GATE takes a spare of the island of
that gate, and one with island=ISLAND a spare of that island.
"""

import argparse
import re
import sys
import zlib
from collections import Counter, defaultdict

import numpy

import cones
from cones import fail, plain, read_connectivity, read_liberty, read_netlist, signature, Simulation

SPARE = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")
PIN_OUTPUT = {"inv": "Y", "buf": "Y", "nand2": "Y", "nor2": "Y", "aoi21": "Y", "oai21": "Y",
              "xor2": "Y", "ao22": "Y"}


# ----------------------------------------------------------------------------
# Mapping file
# ----------------------------------------------------------------------------

class Gate:
    def __init__(self, name, kind, inputs, near, island, line):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.near = near
        self.island = island
        self.line = line
        self.loads = []
        self.spare = None


def read_mapping(path):
    gates = {}
    drives = []
    swaps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if fields[0] == "gate" and len(fields) >= 4:
                inputs = {}
                near = None
                island = None
                for field in fields[3:]:
                    if "=" not in field:
                        fail(f"{path}:{number}: unparsed field {field}")
                    key, value = field.split("=", 1)
                    if key == "near":
                        near = value
                    elif key == "island":
                        island = value
                    else:
                        inputs[key] = value
                if fields[1] in gates:
                    fail(f"{path}:{number}: gate {fields[1]} given twice")
                gates[fields[1]] = Gate(fields[1], fields[2], inputs, near, island, number)
            elif fields[0] == "drive" and len(fields) == 4:
                drives.append((fields[1], fields[2], fields[3], number))
            elif fields[0] == "swap" and len(fields) == 3 and fields[2] in ("R", "L", "SL"):
                swaps.append((fields[1], fields[2], number))
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    for gate_name, instance, pin, number in drives:
        if gate_name not in gates:
            fail(f"{path}:{number}: no gate {gate_name}")
        gates[gate_name].loads.append((instance, pin))
    for gate in gates.values():
        if gate.near is not None and gate.near not in gates:
            fail(f"{path}:{gate.line}: near names no gate {gate.near}")
    for gate_name, flavour, number in swaps:
        if gate_name not in gates:
            fail(f"{path}:{number}: no gate {gate_name}")
    return gates, drives, swaps


# ----------------------------------------------------------------------------
# Spares of the database
# ----------------------------------------------------------------------------

def spares_of(base, cells):
    """Unused spares by kind: {kind: [(key, island)]}, and each island's tie
    nets. A spare is unused while its output drives nothing."""
    free = defaultdict(list)
    ties = defaultdict(set)
    for key, (master, pins) in base.instances.items():
        match = SPARE.match(key)
        if not match:
            continue
        island, kind, index = match.groups()
        cell = cells[master]
        if kind == "tie":
            ties[island].update(pins.values())
            continue
        outputs = [net for pin, net in pins.items() if cell.direction.get(pin) == "output"]
        if any(base.loads.get(net) for net in outputs):
            continue
        free[kind].append((key, island))
    for kind in free:
        free[kind].sort()
    return free, ties


def centre(points):
    if not points:
        return None
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


# ----------------------------------------------------------------------------
# Address patterns
# ----------------------------------------------------------------------------

def bias_bus(bus, values, width):
    """Patterns of a bus drawn from the given values, their one-bit
    neighbours and random values, so that each register decode is hit."""
    generator = numpy.random.default_rng(11)
    choices = []
    for value in values:
        choices.append(value)
        choices.extend(value ^ (1 << bit) for bit in range(width))
    exact = numpy.array(values)[generator.integers(0, len(values), cones.PATTERNS)]
    near = numpy.array(choices)[generator.integers(0, len(choices), cones.PATTERNS)]
    draw = generator.random(cones.PATTERNS)
    drawn = numpy.where(draw < 0.5, exact,
                        numpy.where(draw < 0.8, near, generator.integers(0, 1 << width, cones.PATTERNS)))
    vectors = {}
    for bit in range(width):
        bits = ((drawn >> bit) & 1).astype(numpy.uint8)
        vectors[f"{bus}[{bit}]"] = numpy.packbits(bits, bitorder="little").view(numpy.uint64).copy()
    return vectors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--base", required=True, help="connectivity of the database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--ignore-output", action="append", default=[])
    parser.add_argument("--bus", action="append", default=[], help="BUS:WIDTH:VALUE,VALUE,...")
    parser.add_argument("--state", action="append", default=[], help="REGISTER=CHANCE of a one")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins change")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Patterns
    biased = {}
    for item in arguments.bus:
        bus, width, values = item.split(":")
        biased.update(bias_bus(bus, [int(value, 0) for value in values.split(",")], int(width)))
    states = {}
    plain_vector = cones.random_vector

    def random_vector(key, seed):
        if key.startswith("port ") and key[5:] in biased:
            return biased[key[5:]].copy()
        if key in states:
            return states[key].copy()
        return plain_vector(key, seed)
    cones.random_vector = random_vector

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

    # Registers that gate the decodes, such as a read handshake's ready and
    # the resets, are drawn with the given chance of Q at one. The kit's
    # flops keep QN as their state.
    for item in arguments.state:
        register, chance = item.rsplit("=", 1)
        if register not in base.instances:
            fail(f"no register {register} in the database")
        cell = cells[base.instances[register][0]]
        if not cell.state:
            fail(f"{register} is not a register")
        inverted = cell.function.get("QN") == cell.state[0] or cell.function.get("Q") == cell.state[1]
        generator = numpy.random.default_rng(zlib.crc32(register.encode()))
        ones = generator.random(cones.PATTERNS) < float(chance)
        bits = (~ones if inverted else ones).astype(numpy.uint8)
        states["state " + register] = numpy.packbits(bits, bitorder="little").view(numpy.uint64).copy()
    base.link(cells)
    new.link(cells)
    gates, drives, swaps = read_mapping(arguments.mapping)
    free, ties = spares_of(base, cells)
    unused_before = Counter({kind: len(items) for kind, items in free.items()})

    # Spare choice
    # A gate goes to the nearest unused spare of its kind from the centre of
    # the database pins that it joins, once the gates that it joins have
    # their places.
    def pin_point(net):
        driver = base.driver.get(net)
        if driver is None:
            fail(f"net {net} of the mapping is not in the database")
        return None if driver[0] == "port" else base.position[driver[0]]

    def final(gate):
        return bool(gate.loads)

    placed = {}
    pending = sorted(gates.values(), key=lambda gate: (gate.island is None, not final(gate), gate.line))
    while pending:
        ready = [gate for gate in pending if gate.near is None or gate.near in placed]
        if not ready:
            fail(f"gates {[gate.name for gate in pending]} wait on each other through near=")
        gate = ready[0]
        pending.remove(gate)
        if gate.kind not in PIN_OUTPUT:
            fail(f"gate {gate.name}: no spare kind {gate.kind}")
        candidates = free.get(gate.kind, [])
        if gate.island is not None:
            candidates = [item for item in candidates if item[1] == gate.island]
            if not candidates:
                fail(f"gate {gate.name}: no unused {gate.kind} left on island {gate.island}")
        if gate.near is not None:
            island = placed[gate.near][1]
            candidates = [item for item in candidates if item[1] == island]
            if not candidates:
                fail(f"gate {gate.name}: no unused {gate.kind} left on island {island}")
            choice = candidates[0]
        else:
            # A gate that drives database pins goes near them and the
            # database nets that it reads; any other gate also counts the
            # gates that it feeds.
            points = []
            for pin, source in gate.inputs.items():
                if source == "tie" or source in gates:
                    continue
                point = pin_point(source)
                if point is not None:
                    points.append(point)
            for instance, pin in gate.loads:
                key = plain(instance)
                if key not in base.instances:
                    fail(f"gate {gate.name}: no instance {instance}")
                points.append(base.position[key])
            if not final(gate):
                for other in gates.values():
                    if gate.name in other.inputs.values() and other.name in placed:
                        points.append(base.position[placed[other.name][0]])
            target = centre(points)
            if target is None or not candidates:
                fail(f"gate {gate.name}: no place or no unused {gate.kind}")
            choice = min(candidates, key=lambda item: (abs(base.position[item[0]][0] - target[0])
                                                      + abs(base.position[item[0]][1] - target[1]), item[0]))
        free[gate.kind].remove(choice)
        placed[gate.name] = choice
        gate.spare = choice[0]

    # Rewired database
    # Each gate's pins move onto the nets that the mapping names, and each
    # driven pin onto the gate's output net.
    touched = set()
    output_net = {name: f"eco12_{name}" for name in gates}
    edits = []
    for gate in sorted(gates.values(), key=lambda gate: gate.line):
        master, pins = base.instances[gate.spare]
        cell = cells[master]
        island = placed[gate.name][1]
        new_pins = dict(pins)
        for pin, source in sorted(gate.inputs.items()):
            if cell.direction.get(pin) != "input":
                fail(f"gate {gate.name}: {master} has no input {pin}")
            old = pins.get(pin)
            if old not in ties[island]:
                fail(f"gate {gate.name}: {gate.spare}/{pin} is not on its island's tie net")
            if source == "tie":
                continue
            net = output_net[source] if source in gates else source
            if net not in base.driver and source not in gates:
                fail(f"gate {gate.name}: no net {source}")
            new_pins[pin] = net
            touched.update((old, net))
            edits.append(("input", gate.spare, pin, old, net))
        missing = [pin for pin, direction in cell.direction.items()
                   if direction == "input" and pin not in gate.inputs]
        if missing:
            fail(f"gate {gate.name}: inputs {missing} of {master} not given (use tie)")
        output = PIN_OUTPUT[gate.kind]
        new_pins[output] = output_net[gate.name]
        touched.add(output_net[gate.name])
        edits.append(("output", gate.spare, output, None, output_net[gate.name]))
        base.instances[gate.spare] = (master, new_pins)
    for gate_name, instance, pin, number in drives:
        key = plain(instance)
        master, pins = base.instances[key]
        if pin not in pins:
            fail(f"drive of {gate_name}: {instance} has no pin {pin}")
        old = pins[pin]
        new_pins = dict(pins)
        new_pins[pin] = output_net[gate_name]
        base.instances[key] = (master, new_pins)
        touched.update((old, output_net[gate_name]))
        edits.append(("drive", key, pin, old, output_net[gate_name]))

    swapped = []
    for gate_name, flavour, number in swaps:
        key = gates[gate_name].spare
        master, pins = base.instances[key]
        target = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_" + flavour, master)
        if target not in cells:
            fail(f"swap of {gate_name}: no cell {target}")
        base.instances[key] = (target, pins)
        edits.append(("swap", key, "-", master, target))
        swapped.append((gate_name, key, master, target))

    base.driver = {}
    base.loads = defaultdict(list)
    base.link(cells)

    # Simulation
    base_sim = Simulation(base, cells, holds, 1)
    new_sim = Simulation(new, cells, holds, 1)
    base_targets = base_sim.targets(arguments.ignore_output)
    new_targets = new_sim.targets(arguments.ignore_output)
    differ = []
    for target, value in sorted(new_targets.items()):
        if target not in base_targets:
            fail(f"{target} of the new netlist has no counterpart in the database")
        if signature(value) != signature(base_targets[target]):
            differ.append(target)
    compared = len(new_targets)
    exercised = {}
    for gate in gates.values():
        value = base_sim.value(output_net[gate.name])
        ones = int(sum(bin(int(word)).count("1") for word in value))
        exercised[gate.name] = ones

    # Loads of the old cones
    # A database cell whose every output lost its last load stays in place
    # and is named in the report.
    orphans = []
    for kind, key, pin, old, net in edits:
        if kind == "drive" and old is not None and not base.loads.get(old):
            driver = base.driver.get(old)
            orphans.append((old, driver[0] if driver else "-"))

    # Tcl for the layout stage
    def braced(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by eco/spare_map.py from the mapping file, do not edit\n\n")
        handle.write("set spare_edits {\n")
        for kind, key, pin, old, net in edits:
            instance = base.names.get(key, key)
            handle.write(f"    {{{kind} {braced(instance)} {pin} {braced(old or '-')} {braced(net)}}}\n")
        handle.write("}\n\nset spare_gates {\n")
        for gate in sorted(gates.values(), key=lambda gate: gate.line):
            handle.write(f"    {{{gate.name} {gate.spare} {base.instances[gate.spare][0]}}}\n")
        handle.write("}\n")
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")

    # Report
    used = Counter(gate.kind for gate in gates.values())
    by_island = defaultdict(list)
    for gate in gates.values():
        by_island[placed[gate.name][1]].append(gate.kind)
    with open(arguments.report, "w") as handle:
        handle.write(f"patterns            {cones.PATTERNS}\n")
        handle.write(f"targets compared    {compared}\n")
        handle.write(f"targets differing   {len(differ)}\n")
        for target in differ[:20]:
            handle.write(f"  differs  {target[0]} {target[1]}\n")
        handle.write(f"gates               {len(gates)}\n")
        for gate in sorted(gates.values(), key=lambda gate: gate.line):
            x, y = base.position[gate.spare]
            inputs = " ".join(f"{pin}={source}" for pin, source in sorted(gate.inputs.items()))
            loads = " ".join(f"{instance}/{pin}" for instance, pin in gate.loads)
            handle.write(f"  {gate.name:<8} {gate.spare:<22} ({x:7.2f} {y:7.2f})  {inputs}"
                         f"{'  -> ' + loads if loads else ''}  ones {exercised[gate.name]}\n")
        handle.write(f"spares used         {sum(used.values())}\n")
        for kind in sorted(unused_before):
            handle.write(f"  {kind:<8} used {used.get(kind, 0):3d}  left {unused_before[kind] - used.get(kind, 0):4d}\n")
        for island in sorted(by_island):
            handle.write(f"  island {island}: {', '.join(sorted(by_island[island]))}\n")
        handle.write(f"nets touched        {len(touched)}\n")
        handle.write(f"spares swapped      {len(swapped)}\n")
        for gate_name, key, master, target in swapped:
            handle.write(f"  swapped  {gate_name} {key} {master} -> {target}\n")
        handle.write(f"cells left without a load {len(orphans)}\n")
        for net, key in orphans:
            handle.write(f"  orphan   {key} (net {net})\n")
    print(open(arguments.report).read(), end="")
    if differ:
        fail(f"{len(differ)} targets of the rewired database differ from the new netlist")
    silent = [name for name, ones in exercised.items() if (ones == 0 or ones == cones.PATTERNS)
              and any(source != "tie" for source in gates[name].inputs.values())]
    if silent:
        fail(f"gates {silent} hold one value in every pattern, so the simulation does not judge them")


if __name__ == "__main__":
    main()

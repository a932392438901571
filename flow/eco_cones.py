#!/usr/bin/env python3
"""Functional ECO patch: the changed cones of a new netlist, to be copied into a routed database.

Both netlists are simulated on the same random values of their common sources (ports,
register outputs and macro outputs, which keep their names). Every register input, macro
input and output port whose value differs is an endpoint of the change. Each endpoint's
cone in the new netlist is copied down to the first nets that equal a net of the old one,
and the old gates that then drive nothing are swept. The result is a Tcl file of edits for
flow/eco.tcl and a JSON summary.
"""

import argparse
import json
import random
import re
import sys

WORDS = 1 << 14
MASK = (1 << WORDS) - 1
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d?)_")


# Liberty: pin directions and functions of each cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(", body))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group in Liberty")


# Liberty functions, compiled to Python expressions on bit-parallel integers

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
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
            return f"(~{primary()} & M)"
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"bad function {text}")
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, M: {result}")


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]")


def normal(name):
    name = name[1:] if name.startswith("\\") else name
    return name


def read_netlist(path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S))
    position = 0
    ports = {}
    widths = {}
    instances = {}

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        token = take()
        if token == "{":
            items = []
            while True:
                items.extend(expression())
                separator = take()
                if separator == "}":
                    return items
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            bits = bin(int(value[1:], {"b": 2, "d": 10, "h": 16}[value[0]]))[2:].zfill(int(width))
            return [f"1'b{bit}" for bit in bits]
        name = normal(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            take()
            high = take()
            if tokens[position] == ":":
                take()
                low = take()
                take()
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
            take()
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            take()
            while take() != ";":
                pass
        elif token in ("input", "output", "wire", "inout"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = normal(take())
                if width:
                    widths[name] = width
                if token in ("input", "output", "inout"):
                    ports[name] = (token, width)
                if take() == ";":
                    break
        elif token == "endmodule":
            break
        elif token == "assign":
            raise ValueError("assign statements are not expected in a mapped netlist")
        else:
            cell = token
            name = normal(take())
            if take() != "(":
                raise ValueError(f"instance {name}: expected (")
            connections = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise ValueError(f"instance {name}: positional connections are not read")
                pin = take()
                take()
                if tokens[position] == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if take() != ";":
                raise ValueError(f"instance {name}: expected ;")
            instances[name] = (cell, connections)
    bit_ports = {}
    for name, (direction, width) in ports.items():
        if width:
            high, low = width
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                bit_ports[f"{name}[{index}]"] = direction
        else:
            bit_ports[name] = direction
    return bit_ports, instances


class Netlist:
    """A flat netlist with the drivers and loads of each net."""

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def direction(self, cell, pin):
        if cell not in self.cells:
            raise ValueError(f"cell {cell} has no Liberty")
        pins = self.cells[cell]["pins"]
        if pin in pins:
            return pins[pin][0]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base][0]
        raise ValueError(f"cell {cell} has no pin {pin}")

    def combinational(self, name):
        cell = self.instances[name][0]
        info = self.cells[cell]
        return not info["sequential"] and any(
            direction == "output" and function for direction, function in info["pins"].values())


def simulate(netlist, functions, source_values, new_sources=()):
    """Bit-parallel values of every net. Sources are ports, sequential and macro outputs."""
    value = {}
    for net, (name, pin) in netlist.driver.items():
        if name == "port":
            value[net] = source_values(f"port:{pin}")
        elif name in new_sources or not netlist.combinational(name):
            value[net] = source_values(f"{name}/{pin}")
    value["1'b0"] = 0
    value["1'b1"] = MASK
    pending = [name for name in netlist.instances if name not in new_sources and netlist.combinational(name)]
    waiting = {}
    ready = []
    for name in pending:
        cell, connections = netlist.instances[name]
        inputs = [net for pin, net in connections.items() if netlist.direction(cell, pin) != "output"]
        missing = {net for net in inputs if net not in value}
        if missing:
            waiting[name] = missing
        else:
            ready.append(name)
    consumers = {}
    for name, missing in waiting.items():
        for net in missing:
            consumers.setdefault(net, []).append(name)
    while ready:
        name = ready.pop()
        cell, connections = netlist.instances[name]
        inputs = {pin: value[net] for pin, net in connections.items() if netlist.direction(cell, pin) != "output"}
        for pin, net in connections.items():
            if netlist.direction(cell, pin) == "output":
                value[net] = functions[cell][pin](inputs, MASK)
                for consumer in consumers.get(net, []):
                    waiting[consumer].discard(net)
                    if not waiting[consumer]:
                        ready.append(consumer)
    unresolved = [name for name, missing in waiting.items() if missing]
    if unresolved:
        raise ValueError(f"{len(unresolved)} gates lie on a combinational loop or undriven net, e.g. {unresolved[:3]}")
    return value


def endpoints(netlist):
    """Register, clock gate and macro inputs, and output ports, by stable names."""
    result = {}
    for name, (cell, connections) in netlist.instances.items():
        if not netlist.combinational(name) and not cell.startswith("sg13g2_tie"):
            for pin, net in connections.items():
                if netlist.direction(cell, pin) != "output":
                    result[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[f"port:{port}"] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--new-source", action="append", default=[],
                        help="instances of the new netlist copied as they are, such as programmable ties")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that the layout rewires, such as scan outputs")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    functions = {}
    for name, info in cells.items():
        functions[name] = {pin: compile_function(function) for pin, (direction, function) in info["pins"].items()
                           if direction == "output" and function and not info["sequential"]}
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    new_sources = {name for name in new.instances
                   if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in arguments.new_source)}

    randomness = random.Random(arguments.seed)
    drawn = {}

    # Each quarter of the vectors draws its sources with another density, so that wide
    # decodes (an address and its qualifiers) are met too.
    quarter = WORDS // 4

    def draw(density):
        bits = randomness.getrandbits(quarter)
        if density == 0.25:
            return bits & randomness.getrandbits(quarter)
        if density == 0.75:
            return bits | randomness.getrandbits(quarter)
        if density == 0.125:
            return bits & randomness.getrandbits(quarter) & randomness.getrandbits(quarter)
        return bits

    def source_values(key):
        if key not in drawn:
            value = 0
            for index, density in enumerate((0.5, 0.25, 0.75, 0.125)):
                value |= draw(density) << (index * quarter)
            drawn[key] = value
        return drawn[key]

    old_value = simulate(old, functions, source_values)
    new_value = simulate(new, functions, source_values, new_sources)

    # Nets of the new netlist that depend on its new sources are new by definition, however
    # seldom they differ on drawn values.
    tainted = set()
    stack = [net for net, (name, pin) in new.driver.items() if name in new_sources]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in new.loads.get(net, []):
            if name != "port" and new.combinational(name):
                cell, connections = new.instances[name]
                stack.extend(n for p, n in connections.items() if new.direction(cell, p) == "output")

    # Old nets by value. A net driven straight by a gate is preferred to a buffered copy, and
    # either to a port's own net, which feeds only the port's buffer.
    old_by_value = {}
    for net, bits in old_value.items():
        if net.startswith("1'b"):
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        rank = 2 if driver[0] == "port" else 1 if BUFFERS.match(old.instances[driver[0]][0]) else 0
        if bits not in old_by_value or rank < old_by_value[bits][1]:
            old_by_value[bits] = (net, rank)

    # Endpoints whose value changed
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    changed = []
    ignored = [re.compile(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"))
               for pattern in arguments.ignore_port]
    for key, net in sorted(new_endpoints.items()):
        if key.startswith("port:") and any(pattern.fullmatch(key[5:]) for pattern in ignored):
            continue
        if key not in old_endpoints:
            if key.split("/")[0] in new.instances and key.split("/")[0] not in old.instances:
                raise ValueError(f"endpoint {key} exists only in the new netlist")
            continue
        if net in tainted or new_value.get(net) != old_value.get(old_endpoints[key]):
            changed.append(key)
    missing = sorted(set(old_endpoints) - set(new_endpoints))
    missing = [key for key in missing if key.split("/")[0] in new.instances and key.split("/")[1] not in ("SCD", "SCE")]
    if missing:
        print(f"note: {len(missing)} pins of the old endpoints are unconnected in the new netlist, e.g. {missing[:3]}")

    # Copy each changed endpoint's cone down to nets that the old netlist already has
    copied = {}
    new_nets = {}
    lines = []

    def resolve(net):
        if net in ("1'b0", "1'b1"):
            raise ValueError("a constant reaches a changed cone; tie cells are not copied for it")
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name not in new_sources:
            if name == "port":
                return ("old", old_by_value.get(new_value[net], (net, 2))[0])
            if not new.combinational(name):
                if name not in old.instances:
                    raise ValueError(f"register or macro {name} is not in the old netlist")
                old_net = old.instances[name][1].get(pin)
                if old_net is None:
                    raise ValueError(f"pin {name}/{pin} is unconnected in the old netlist")
                return ("old", old_net)
            bits = new_value[net]
            if net in tainted:
                bits = None
            elif bits in old_by_value:
                return ("old", old_by_value[bits][0])
            elif bits in (0, MASK):
                raise ValueError(f"net {net} is constant in the new netlist")
            elif (~bits & MASK) in old_by_value:
                if net not in new_nets:
                    invert(net, old_by_value[~bits & MASK][0])
                return ("new", new_nets[net])
        if net not in new_nets:
            copy(name)
        return ("new", new_nets[net])

    def invert(net, source):
        instance = f"{arguments.prefix}inv_{len(inverters)}"
        inverters.append(instance)
        new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
        lines.append(("inst", instance, "sg13g2_inv_1", [("A", ("old", source)), ("Y", ("new", new_nets[net]))]))

    inverters = []

    def copy(name):
        cell, connections = new.instances[name]
        instance = name if name in new_sources else arguments.prefix + name.strip("_")
        if instance in old.instances or instance in copied.values():
            raise ValueError(f"instance name {instance} is taken")
        copied[name] = instance
        for pin, net in connections.items():
            if new.direction(cell, pin) == "output":
                new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
        pins = []
        for pin, net in sorted(connections.items()):
            if new.direction(cell, pin) == "output":
                pins.append((pin, ("new", new_nets[net])))
            else:
                pins.append((pin, resolve(net)))
        lines.append(("inst", instance, cell, pins))

    reconnections = []
    for key in changed:
        net = new_endpoints[key]
        before = len(lines)
        target = resolve(net)
        print(f"  {key}: {len(lines) - before} cells")
        if key.startswith("port:"):
            raise ValueError(f"output port {key} changed; ports are frozen")
        name, pin = key.rsplit("/", 1)
        # Keep an old buffer chain (hold delay) in front of the endpoint: the change goes in ahead of it
        old_net = old_endpoints[key]
        point = (name, pin)
        while True:
            driver = old.driver.get(old_net)
            if driver is None or driver[0] == "port":
                break
            cell, connections = old.instances[driver[0]]
            if not BUFFERS.match(cell) or len(old.loads.get(old_net, [])) != 1:
                break
            point = (driver[0], "A")
            old_net = connections["A"]
        reconnections.append((point, target, key))

    # Old gates that drive nothing once the endpoints are reconnected
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for (name, pin), target, key in reconnections:
        load_count[old.instances[name][1][pin]] -= 1
    for kind, instance, cell, pins in lines:
        for pin, (origin, net) in pins:
            if origin == "old" and new.direction(cell, pin) != "output":
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    stack = [old.instances[name][1][pin] for (name, pin), target, key in reconnections]
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if name in removed or not old.combinational(name):
            continue
        cell, connections = old.instances[name]
        outputs = [n for p, n in connections.items() if old.direction(cell, p) == "output"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(name)
        for p, n in connections.items():
            if old.direction(cell, p) != "output":
                load_count[n] -= 1
                stack.append(n)

    # Tcl edits
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Written by flow/eco_cones.py from {arguments.old} and {arguments.new}\n")
        for net in sorted(set(new_nets.values()), key=lambda n: int(n.rsplit("_", 1)[1])):
            tcl.write(f"eco_net {net}\n")
        for kind, instance, cell, pins in lines:
            tcl.write(f"eco_inst {{{instance}}} {cell}\n")
        for kind, instance, cell, pins in lines:
            for pin, (origin, net) in pins:
                tcl.write(f"eco_connect {{{instance}}} {pin} {origin} {{{net}}}\n")
        for (name, pin), (origin, net), key in reconnections:
            tcl.write(f"eco_reconnect {{{name}}} {pin} {origin} {{{net}}}\n")
        for name in removed:
            tcl.write(f"eco_remove {{{name}}}\n")

    summary = {
        "changed_endpoints": changed,
        "reconnected_at": [f"{name}/{pin}" for (name, pin), target, key in reconnections],
        "cells_copied": {instance: cell for kind, instance, cell, pins in lines},
        "cells_removed": {name: old.instances[name][0] for name in removed},
        "nets_added": len(set(new_nets.values())),
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco cones: {len(changed)} endpoints changed, {len(lines)} cells copied, {len(removed)} old cells swept")
    for key in changed:
        print(f"  changed {key}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of sign-off power runs by level, unit and class, with the SRAMs split by port."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratios  # noqa: E402

CLASSES = ("sram_read", "sram_write", "sram_clock", "sram_pins", "sram_leakage",
           "clock_tree", "registers", "combinational")
TITLES = {"sram_read": "SRAM read", "sram_write": "SRAM write", "sram_clock": "SRAM clock",
          "sram_pins": "SRAM pins", "sram_leakage": "SRAM leak", "clock_tree": "clock tree",
          "registers": "registers", "combinational": "comb."}
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
SRAM_PORTS = ("A", "B")

# Units that are not instances of the RTL
OWN = "(own)"
PORTS = "(ports)"
PARTITION_PINS = "(partition pins)"
NO_LOAD = "(no load)"
PASS_THROUGH = "u_passthrough"
PASS_THROUGH_REPEATERS = "pass-through repeaters"
PASS_THROUGH_FEED = "pass-through feed (counted)"

# The sum of the split SRAM classes may exceed the instance's internal power by rounding only
SRAM_TOLERANCE_W = 1e-9


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")


# Liberty
LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!&|*^\'$/]+(?:\[[^\]\s]*\])?|[(){};:,]|(\S)')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBRARIES = {}


def parse_liberty(path):
    if path in LIBRARIES:
        return LIBRARIES[path]
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n") or " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", "\n", text)
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            line = text.count("\n", 0, match.start()) + 1
            raise BreakdownError(f"{path}:{line}: cannot read '{match.group(1)}'")
        token = match.group(0)
        if not token.isspace():
            tokens.append(token[1:-1] if token.startswith('"') else token)

    root = Group("", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, wanted):
        if position >= count or tokens[position] != wanted:
            found = tokens[position] if position < count else "the end"
            raise BreakdownError(f"{path}: expected '{wanted}' near token {position}, found '{found}'")

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise BreakdownError(f"{path}: unbalanced '}}' near token {index}")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= count:
            raise BreakdownError(f"{path}: statement '{token}' cut off at the end")
        if tokens[index + 1] == ":":
            if index + 2 >= count:
                raise BreakdownError(f"{path}: attribute '{token}' has no value")
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if tokens[index + 1] == "(":
            args = []
            position = index + 2
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position])
                position += 1
            expect(position, ")")
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = position + 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
                index = position
                if index < count and tokens[index] == ";":
                    index += 1
            continue
        raise BreakdownError(f"{path}: cannot read the statement starting '{token} {tokens[index + 1]}'")
    if len(stack) != 1:
        raise BreakdownError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise BreakdownError(f"{path}: {len(libraries)} library groups, expected one")
    LIBRARIES[path] = libraries[0]
    return libraries[0]


def base_pin(name):
    return re.sub(r"\[.*$", "", name)


def pin_directions(cell):
    """Direction of each pin and bus of a Liberty cell, by base name."""
    directions = {}

    def walk(group, inherited):
        for child in group.groups:
            if child.kind not in ("pin", "bus", "bundle"):
                continue
            direction = child.attributes.get("direction", inherited)
            for name in child.args:
                if direction:
                    directions.setdefault(base_pin(name), direction)
            walk(child, direction)

    walk(cell, None)
    return directions


def energy_unit(library, path):
    """Joules of one unit of internal power: capacitive load unit times the voltage unit squared."""
    loads = library.complex.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if not loads or len(loads[0]) != 2 or not voltage:
        raise BreakdownError(f"{path}: no capacitive_load_unit and voltage_unit to give the energy unit")
    farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    try:
        capacitance = float(loads[0][0]) * farads[loads[0][1].lower()]
        found = re.fullmatch(r"([\d.]+)\s*(mV|V)", voltage)
        volts = float(found.group(1)) * (1e-3 if found.group(2) == "mV" else 1.0)
    except (KeyError, ValueError, AttributeError):
        raise BreakdownError(f"{path}: cannot read the units {loads[0]} and '{voltage}'")
    return capacitance * volts * volts


def scalar(group, path, where):
    values = group.complex.get("values")
    if not values or len(values) != 1 or len(values[0]) != 1:
        raise BreakdownError(f"{path}: {where} is not a scalar value")
    try:
        return float(values[0][0])
    except ValueError:
        raise BreakdownError(f"{path}: {where} value '{values[0][0]}' is not a number")


def conjunction(expression, path, where):
    """Literals of a when condition that is a plain AND of pins, as {pin: polarity}."""
    literals = {}
    for term in expression.split("&"):
        term = term.strip()
        found = re.fullmatch(r"(!?)\s*(\w+)", term)
        if not found:
            raise BreakdownError(f"{path}: {where}: cannot read the condition '{expression}'")
        literals[found.group(2)] = found.group(1) != "!"
    return literals


class SramView:
    """Energy of each access state on the SRAM's clock pins, and of its memory enables."""

    def __init__(self, path, library, cell):
        self.path = path
        self.cell = cell.name()
        unit = energy_unit(library, path)
        pins = {}

        def walk(group):
            for child in group.groups:
                if child.kind in ("pin", "bus"):
                    for name in child.args:
                        pins.setdefault(name, child)
                    walk(child)

        walk(cell)
        self.states = {}
        self.enable_energy = {}
        for port in SRAM_PORTS:
            clock = pins.get(f"{port}_CLK")
            enable = pins.get(f"{port}_MEN")
            if clock is None or enable is None:
                raise BreakdownError(f"{path}: cell {self.cell} has no pin {port}_CLK or {port}_MEN")
            states = []
            for power in clock.children("internal_power"):
                when = power.attributes.get("when")
                if when is None:
                    raise BreakdownError(f"{path}: {port}_CLK has an internal power without a condition")
                energies = [scalar(group, path, f"{port}_CLK {kind} when '{when}'")
                            for kind in ("rise_power", "fall_power") for group in power.children(kind)]
                if not energies:
                    raise BreakdownError(f"{path}: {port}_CLK when '{when}' has no rise or fall power")
                literals = conjunction(when, path, f"{port}_CLK")
                wanted = {f"{port}_MEN", f"{port}_WEN", f"{port}_REN"}
                if set(literals) != wanted:
                    raise BreakdownError(f"{path}: {port}_CLK condition '{when}' does not name exactly {sorted(wanted)}")
                states.append((literals, sum(energies) / len(energies) * unit, self.classify(port, literals)))
            if not states:
                raise BreakdownError(f"{path}: {port}_CLK has no internal power")
            self.states[port] = states
            energies = [scalar(group, path, f"{port}_MEN {kind}")
                        for power in enable.children("internal_power") if "when" not in power.attributes
                        for kind in ("rise_power", "fall_power") for group in power.children(kind)]
            if len(energies) != 2:
                raise BreakdownError(f"{path}: {port}_MEN has no unconditional rise and fall power")
            self.enable_energy[port] = sum(energies) / 2 * unit

    @staticmethod
    def classify(port, literals):
        enabled = literals[f"{port}_MEN"]
        write = literals[f"{port}_WEN"]
        read = literals[f"{port}_REN"]
        if enabled and write:
            return "sram_write"
        if enabled and read:
            return "sram_read"
        return "sram_clock"

    def split(self, instance, activity, duty_scale=None):
        """Power in W of each class on the clock pins of one instance, as the timer counts it.

        Each state's energy (rise and fall averaged) is paid at the clock's transition density
        times the probability of its condition, which takes the annotated duties of the enables
        as independent. duty_scale maps a pin to a factor on its duty, for an estimate."""
        result = {"sram_read": 0.0, "sram_write": 0.0, "sram_clock": 0.0}
        for port, states in self.states.items():
            density, _ = activity.get(instance, f"{port}_CLK")
            for literals, energy, kind in states:
                probability = 1.0
                for pin, polarity in literals.items():
                    _, duty = activity.get(instance, pin)
                    if duty_scale and pin in duty_scale:
                        duty = min(1.0, duty * duty_scale[pin])
                    probability *= duty if polarity else 1.0 - duty
                result[kind] += energy * density * probability
        return result


# Activity
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Activity:
    def __init__(self, path):
        self.path = path
        self.pins = {}
        lines = read_text(path).splitlines()
        index = 0
        for index, line in enumerate(lines):
            if not line.startswith("set "):
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise BreakdownError(f"{path}:{index + 1}: cannot read '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{index + 1}: '{found.group(2)} {found.group(3)}' is not a density and duty")
            if not 0.0 <= duty <= 1.0 or density < 0.0:
                raise BreakdownError(f"{path}:{index + 1}: duty {duty} or density {density} out of range")
            self.pins[name] = (density, duty)
        else:
            index = len(lines)
        rest = [line for line in lines[index:] if line.strip()]
        if not self.pins:
            raise BreakdownError(f"{path} sets no activity")
        if not rest or not rest[0].startswith("foreach ") or any(line.startswith("set \"::so::activity(") for line in rest):
            raise BreakdownError(f"{path}:{index + 1}: expected the block that applies the activity, found "
                                 f"'{rest[0][:60] if rest else 'the end'}'")

    def get(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.pins:
            raise BreakdownError(f"{self.path} gives no activity for {key}")
        return self.pins[key]


# Netlist
def read_netlist(path):
    """Top module of a netlist: ports by direction, and each instance's cell and pin nets."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise BreakdownError(f"{path} holds {len(modules)} modules, expected one")
    name, _, body = modules[0]
    outputs = set()
    cells = {}
    pins = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$", statement)
        if declaration:
            kind, high, low, net = declaration.groups()
            net = net.lstrip("\\")
            if kind == "output":
                if high is None:
                    outputs.add(net)
                else:
                    outputs.update(f"{net}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise BreakdownError(f"{path}: cannot read the statement '{statement[:60]}'")
        cell, instance, connections = found.groups()
        instance = instance.lstrip("\\")
        if instance in cells:
            raise BreakdownError(f"{path}: instance {instance} appears twice")
        cells[instance] = cell
        pins[instance] = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            for token in re.findall(r"\\\S+|[^\s{},]+", nets):
                if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", token):
                    continue
                pins[instance].append((pin, token.lstrip("\\")))
    if not cells:
        raise BreakdownError(f"{path}: module {name} has no instances")
    return name, outputs, cells, pins


# Runs
class Run:
    def __init__(self, folder):
        self.folder = folder.rstrip("/")
        self.label = os.path.basename(self.folder)
        self.read_report()
        self.read_instances()
        self.read_groups()
        self.read_libraries()
        self.activity = Activity(os.path.join(self.folder, "activity", "activity.tcl"))
        self.module, self.outputs, self.cells, self.pins = read_netlist(os.path.join(self.folder, "layout", "final.v"))
        # Fill cells stand in the layout but not in the netlist, and draw nothing
        missing = [name for name in self.power if name not in self.cells]
        drawing = [name for name in missing if any(self.power[name][column] for column in COLUMNS[2:])]
        if drawing:
            raise BreakdownError(f"{self.instances_path} lists {drawing[0]}, which layout/final.v lacks and which "
                                 f"draws power ({len(drawing)} such): not the same netlist")
        self.physical = len(missing)
        for name in missing:
            del self.power[name]
            del self.cell_of[name]
        extra = [name for name in self.cells if name not in self.power]
        if extra:
            raise BreakdownError(f"layout/final.v of {self.folder} holds {extra[0]}, which {self.instances_path} "
                                 f"lacks ({len(extra)} more)")
        self.partitions = sorted(name for name, cell in self.cells.items()
                                 if cell in self.directions and cell in self.block_cells)
        self.stages = set()
        self.repeaters = set()

    def read_report(self):
        path = os.path.join(self.folder, "report.json")
        try:
            report = json.loads(read_text(path))
            power = report["checks"]["power"]
            status = power["status"]
            items = {item["name"]: item["text"] for item in power["items"]}
            notes = list(power["notes"])
            self.power_mw = float(power["figures"]["power_mw"]["value"])
        except (ValueError, KeyError, TypeError) as error:
            raise BreakdownError(f"{path} gives no power check with items, notes and figures ({error})")
        if status != "pass":
            raise BreakdownError(f"{path}: the power check says {status}")
        found = re.search(r" on the run (\S+), mode ", items.get("total", ""))
        if not found:
            raise BreakdownError(f"{path}: the power check's total does not name its run")
        self.run = found.group(1)
        windows = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note) for note in notes]
        windows = [window for window in windows if window]
        if len(windows) != 1:
            raise BreakdownError(f"{path}: the power check's notes give no single window")
        self.window = tuple(float(bound) for bound in windows[0].groups())

    def read_instances(self):
        self.instances_path = os.path.join(self.folder, "power", "instances.tsv")
        lines = read_text(self.instances_path).splitlines()
        if not lines:
            raise BreakdownError(f"{self.instances_path} is empty")
        header = lines[0].split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{self.instances_path}: no column {', '.join(missing)} in {header}")
        where = {column: header.index(column) for column in COLUMNS}
        self.power = {}
        self.cell_of = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{self.instances_path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name = fields[where["instance"]]
            if not name or name in self.power:
                raise BreakdownError(f"{self.instances_path}:{number}: instance '{name}' is empty or repeated")
            try:
                values = {column: float(fields[where[column]]) for column in COLUMNS[2:]}
            except ValueError:
                raise BreakdownError(f"{self.instances_path}:{number}: a power field is not a number: '{line[:80]}'")
            if abs(values["internal_w"] + values["switching_w"] + values["leakage_w"] - values["total_w"]) > \
                    1e-6 * max(abs(values["total_w"]), 1e-9):
                raise BreakdownError(f"{self.instances_path}:{number}: the parts do not add up to total_w")
            self.power[name] = values
            self.cell_of[name] = fields[where["cell"]]
        if not self.power:
            raise BreakdownError(f"{self.instances_path} lists no instances")

    def read_groups(self):
        path = os.path.join(self.folder, "power", "clocks.log")
        self.groups = {}
        finished = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("clock", "sequential"):
                if words[2] in self.groups and self.groups[words[2]] != words[1]:
                    raise BreakdownError(f"{path}:{number}: {words[2]} is in two groups")
                self.groups[words[2]] = words[1]
            elif words[0] == "CLOCK" and len(words) == 4:
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise BreakdownError(f"{path}:{number}: cannot read '{line[:80]}'")
        if not finished:
            raise BreakdownError(f"{path} does not end with SCRIPT FINISHED")
        if not any(group == "clock" for group in self.groups.values()):
            raise BreakdownError(f"{path} names no clock instances")
        unknown = [name for name in self.groups if name not in self.power]
        if unknown:
            raise BreakdownError(f"{path} names {unknown[0]}, which {self.instances_path} lacks")

    def read_libraries(self):
        path = os.path.join(self.folder, "power", "power.tcl")
        found = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
        if not found:
            raise BreakdownError(f"{path} names no Liberty files (::so::libs)")
        self.directions = {}
        self.block_cells = set()
        self.sram_views = {}
        for library_path in re.findall(r'"([^"]+)"', found.group(1)):
            library = parse_liberty(library_path)
            for cell in library.children("cell"):
                self.directions[cell.name()] = pin_directions(cell)
                if cell.attributes.get("is_macro_cell") == "true" and not SRAM_CELL.match(cell.name()):
                    self.block_cells.add(cell.name())
                if SRAM_CELL.match(cell.name()):
                    self.sram_views[cell.name()] = SramView(library_path, library, cell)
        srams = {cell for cell in self.cell_of.values() if SRAM_CELL.match(cell)}
        missing = sorted(srams - set(self.sram_views))
        if missing:
            raise BreakdownError(f"{path}: no Liberty file defines {', '.join(missing)}")

    def level(self):
        return "top" if self.partitions else "partition"


def unit_of(run, name):
    """Unit of an instance of the RTL by its name, or None for a cell that the flow added."""
    cell = run.cells[name]
    if name in run.partitions:
        return name
    if "." in name:
        parts = name.split(".")
        if len(parts) > 1 and parts[1].startswith("g_bank["):
            return f"{parts[0]}.{parts[1]}"
        return parts[0]
    if run.groups.get(name) == "sequential" or SRAM_CELL.match(cell):
        return OWN
    return None


def attribute(run):
    """Share of each instance by unit. A cell that the flow or synthesis left without a name of
    the RTL goes to the units of the named cells that its outputs reach, in proportion to the
    number of paths to them, so a clock buffer goes to the units of its sinks."""
    loads = {}
    drivers = {}
    for name, connections in run.pins.items():
        directions = run.directions.get(run.cells[name])
        if directions is None:
            raise BreakdownError(f"no Liberty file of {run.folder} defines the cell {run.cells[name]} of {name}")
        for pin, net in connections:
            direction = directions.get(pin)
            if direction is None:
                raise BreakdownError(f"{run.cells[name]} has no pin {pin} in the Liberty files ({name})")
            if direction == "output":
                drivers.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append(name)

    named = {name: unit_of(run, name) for name in run.cells}
    for name in run.partitions:
        named[name] = PARTITION_PINS
    for name in run.repeaters:
        named[name] = None
    pending = {}
    waiting = {}
    for name, unit in named.items():
        if unit is not None:
            continue
        count = 0
        for net in drivers.get(name, []):
            for load in loads.get(net, []):
                if named[load] is None and load != name:
                    count += 1
                    waiting.setdefault(load, []).append(name)
        pending[name] = count

    shares = {}
    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        vector = {}
        for net in drivers.get(name, []):
            if net in run.outputs:
                vector[PORTS] = vector.get(PORTS, 0.0) + 1.0
            for load in loads.get(net, []):
                # Antenna diodes and other cells without outputs are no sinks
                if load == name or (named[load] is None and load not in drivers):
                    continue
                unit = named[load]
                if unit is not None:
                    vector[unit] = vector.get(unit, 0.0) + 1.0
                else:
                    for other, weight in shares[load].items():
                        vector[other] = vector.get(other, 0.0) + weight
        if not vector:
            vector = {NO_LOAD: 1.0}
        shares[name] = vector
        for driver in waiting.get(name, []):
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    loop = [name for name, count in pending.items() if name not in shares]
    if loop:
        raise BreakdownError(f"{run.folder}: {len(loop)} unnamed cells lie on loops, such as {loop[0]}")

    result = {}
    for name, unit in named.items():
        if name in run.repeaters:
            result[name] = {PASS_THROUGH_REPEATERS: 1.0}
        elif unit is not None:
            result[name] = {unit: 1.0}
        else:
            # A cell that also serves other logic stays counted, so its share of the stages is kept apart
            total = sum(shares[name].values())
            result[name] = {}
            for other, weight in shares[name].items():
                other = PASS_THROUGH_FEED if other == PASS_THROUGH else other
                result[name][other] = result[name].get(other, 0.0) + weight / total
    return result


def classify(run, name, duty_scale=None):
    """Power in W of one instance by class."""
    cell = run.cell_of[name]
    power = run.power[name]
    result = dict.fromkeys(CLASSES, 0.0)
    if SRAM_CELL.match(cell):
        split = run.sram_views[cell].split(name, run.activity, duty_scale)
        pins = power["internal_w"] - sum(split.values())
        if pins < -SRAM_TOLERANCE_W:
            raise BreakdownError(f"{run.instances_path}: {name}: the clock pins' states take {sum(split.values()):.6g} W, "
                                 f"more than its internal power {power['internal_w']:.6g} W")
        result.update(split)
        result["sram_pins"] = max(pins, 0.0) + power["switching_w"]
        result["sram_leakage"] = power["leakage_w"]
    elif run.groups.get(name) == "clock":
        result["clock_tree"] = power["total_w"]
    elif run.groups.get(name) == "sequential":
        result["registers"] = power["total_w"]
    else:
        result["combinational"] = power["total_w"]
    return result


def breakdown(run):
    """mW by unit and class."""
    if run.level() == "top":
        name, ports = power_ratios.pass_through_instance(RTL[0])
        try:
            run.stages, run.repeaters = power_ratios.pass_through_repeaters(
                os.path.join(run.folder, "layout", "final.v"), name, ports)
        except power_ratios.ReportError as error:
            raise BreakdownError(str(error))
    shares = attribute(run)
    table = {}
    run.flops = {}
    for name in run.power:
        classes = classify(run, name)
        if classes["registers"]:
            unit = unit_of(run, name)
            run.flops[unit] = run.flops.get(unit, 0) + 1
        for unit, share in shares[name].items():
            row = table.setdefault(unit, dict.fromkeys(CLASSES, 0.0))
            for kind, watts in classes.items():
                row[kind] += 1e3 * watts * share
    total = sum(sum(row.values()) for row in table.values())
    listed = 1e3 * sum(power["total_w"] for power in run.power.values())
    if abs(total - listed) > 1e-6 * max(listed, 1.0):
        raise BreakdownError(f"{run.folder}: the units add up to {total:.6f} mW, the instances to {listed:.6f} mW")
    return table


def sram_estimate(run, counts, bank_prefix):
    """SRAM classes in mW per instance, as measured and with the counts' change of writes and reads."""
    rows = {}
    for name, cell in run.cell_of.items():
        if not SRAM_CELL.match(cell):
            continue
        found = re.match(r"^(.*)\.u_ram\.u_macro$", name)
        if not found:
            raise BreakdownError(f"{run.folder}: SRAM {name} is not u_ram.u_macro of a bank")
        bank = bank_prefix + found.group(1)
        if bank not in counts:
            raise BreakdownError(f"the counts give no bank {bank} (for {name} of {run.folder})")
        before, after = counts[bank]
        if before["writes"] <= 0 or before["reads"] <= 0:
            raise BreakdownError(f"the counts of {bank} give no writes or reads before")
        scale = {"B_MEN": after["writes"] / before["writes"], "A_MEN": after["reads"] / before["reads"]}
        measured = classify(run, name)
        estimated = classify(run, name, scale)
        view = run.sram_views[cell]
        seconds = 1e-9 * (before["end_ns"] - before["start_ns"])
        extra = view.enable_energy["B"] * (after["b_men_toggles"] - before["b_men_toggles"]) / seconds
        estimated["sram_pins"] = measured["sram_pins"] + extra
        rows[name] = ({kind: 1e3 * value for kind, value in measured.items()},
                      {kind: 1e3 * value for kind, value in estimated.items()}, scale)
    return rows


def read_counts(path):
    """Window counts of each bank before and after (flow/bank_counts.py's table)."""
    lines = read_text(path).splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    wanted = ("bank", "release", "scope", "start_ns", "end_ns", "reads", "writes", "b_men_toggles")
    missing = [column for column in wanted if column not in header]
    if missing:
        raise BreakdownError(f"{path}: no column {', '.join(missing)} in {header}")
    releases = []
    counts = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        row = dict(zip(header, fields))
        if row["scope"] != "window":
            continue
        try:
            values = {column: float(row[column]) for column in wanted[3:]}
        except ValueError:
            raise BreakdownError(f"{path}:{number}: a count is not a number")
        if row["release"] not in releases:
            releases.append(row["release"])
        counts.setdefault(row["bank"], {})[row["release"]] = values
    if len(releases) != 2:
        raise BreakdownError(f"{path} gives {len(releases)} releases ({', '.join(releases)}), expected two")
    result = {}
    for bank, by_release in counts.items():
        if set(by_release) != set(releases):
            raise BreakdownError(f"{path}: bank {bank} lacks a release")
        result[bank] = (by_release[releases[0]], by_release[releases[1]])
    return releases, result


# Output
def figure(value):
    return f"{value:.3f}"


def unit_rows(table, flops, scale=1, prefix=""):
    """Rows of units in order of power, with the pass-through set apart and empty units left out."""
    apart = (PASS_THROUGH, PASS_THROUGH_REPEATERS)
    rows = []
    for unit, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        if unit in apart or (abs(scale * sum(row.values())) < 0.0005 and not flops.get(unit)):
            continue
        rows.append([prefix + unit, str(scale * flops.get(unit, 0))] + [figure(scale * row[kind]) for kind in CLASSES] +
                    [figure(scale * sum(row.values()))])
    return rows


def class_sum(tables, scale=1):
    total = dict.fromkeys(CLASSES, 0.0)
    for table in tables:
        for row in table.values():
            for kind in CLASSES:
                total[kind] += scale * row[kind]
    return total


def sum_row(label, totals, flops=""):
    return [label, str(flops)] + [figure(totals[kind]) for kind in CLASSES] + [figure(sum(totals.values()))]


def without_pass_through(table):
    return {unit: row for unit, row in table.items() if unit not in (PASS_THROUGH, PASS_THROUGH_REPEATERS)}


def pass_through_only(table):
    return {unit: row for unit, row in table.items() if unit in (PASS_THROUGH, PASS_THROUGH_REPEATERS)}


HEADER = ["unit", "flops"] + [TITLES[kind] for kind in CLASSES] + ["total"]


def run_section(run, table):
    lines = [f"Run {run.label}", "-" * len(f"Run {run.label}"), ""]
    lines.append(f"{run.level()} {run.module}, {run.run}, window {run.window[0]} to {run.window[1]} ns, "
                 f"{len(run.power)} instances of the netlist in {run.instances_path} "
                 f"and {run.physical} physical cells without power. The power check's figure is "
                 f"{run.power_mw:.3f} mW; the instances add up to "
                 f"{1e3 * sum(power['total_w'] for power in run.power.values()):.3f} mW.")
    if run.partitions:
        lines.append(f"The partitions {', '.join(run.partitions)} count as blocks there, with no power of their own "
                     f"in the instances.")
    lines.append("")
    rows = unit_rows(table, run.flops)
    if run.level() == "top":
        rows.append(sum_row("without pass-through", class_sum([without_pass_through(table)]),
                            sum(count for unit, count in run.flops.items() if unit != PASS_THROUGH)))
        for unit in (PASS_THROUGH, PASS_THROUGH_REPEATERS):
            if unit in table:
                rows.append(sum_row(unit, table[unit], run.flops.get(unit, 0)))
        lines.append(f"The pass-through stages are {len(run.stages)} cells of {PASS_THROUGH} and "
                     f"{len(run.repeaters)} repeaters that serve only them.")
        lines.append("")
    rows.append(sum_row("total", class_sum([table]), sum(run.flops.values())))
    lines.append(power_ratios.table(HEADER, rows))
    return lines


def combined_section(top, top_table, chan, chan_table):
    count = len(top.partitions)
    lines = ["Full load", "---------", ""]
    lines.append(f"The top {top.label} without the pass-through stages, and {count} times the partition "
                 f"{chan.label} ({', '.join(top.partitions)}), both {top.run} over "
                 f"{top.window[0]} to {top.window[1]} ns. All figures are in mW.")
    lines.append("")
    own = class_sum([without_pass_through(top_table)])
    partitions = class_sum([chan_table], count)
    passing = class_sum([pass_through_only(top_table)])
    total = {kind: own[kind] + partitions[kind] for kind in CLASSES}
    everything = {kind: total[kind] + passing[kind] for kind in CLASSES}
    top_flops = sum(number for unit, number in top.flops.items() if unit != PASS_THROUGH)
    chan_flops = count * sum(chan.flops.values())
    rows = [sum_row("top's own", own, top_flops), sum_row(f"{count} x partition", partitions, chan_flops),
            sum_row("full load", total, top_flops + chan_flops),
            sum_row("pass-through", passing, top.flops.get(PASS_THROUGH, 0)),
            sum_row("with pass-through", everything, top_flops + chan_flops + top.flops.get(PASS_THROUGH, 0))]
    lines.append(power_ratios.table(["level"] + HEADER[1:], rows))
    full = sum(total.values())
    lines.append("Share of full load by class: " + ", ".join(
        f"{TITLES[kind]} {100 * total[kind] / full:.1f}%" for kind in CLASSES) + ".")
    lines.append("")
    rows = unit_rows(without_pass_through(top_table), top.flops, prefix="top: ")
    rows += unit_rows(chan_table, chan.flops, count, prefix=f"{count} x partition: ")
    rows.sort(key=lambda row: -float(row[-1]))
    rows.append(sum_row("full load", total, top_flops + chan_flops))
    lines.append(power_ratios.table(HEADER, rows))
    return lines


def estimate_section(runs, counts_path, releases, counts, chan_instance, pairing):
    lines = ["SRAM estimate", "-------------", ""]
    lines.append(f"The SRAMs of the full-load runs, their clock-pin states again with the enables' duties scaled by the window's writes (B_MEN) "
                 f"and reads (A_MEN) of release {releases[1]} against {releases[0]} ({counts_path}); "
                 f"the B_MEN pin pays its own energy on the added toggles. All figures are in mW.")
    lines.append("")
    rows = []
    totals = {}
    # The counts' run may take a period rounded otherwise than the sign-off run's, so its window
    # is matched within 0.5% of its bounds rather than exactly
    window = {(values["start_ns"], values["end_ns"]) for pair in counts.values() for values in pair}
    if len(window) != 1:
        raise BreakdownError(f"{counts_path} gives {len(window)} windows, expected one")
    start, end = window.pop()
    skipped = [run.label for run in runs if run.run != "test=workload" or
               abs(run.window[0] - start) > 0.005 * start or abs(run.window[1] - end) > 0.005 * end]
    runs = [run for run in runs if run.label not in skipped]
    if not runs:
        raise BreakdownError(f"no run given is test=workload over the counts' window, {start} to {end} ns")
    if skipped:
        lines.append(f"Runs left out, being of another run or window than {start} to {end} ns: {', '.join(skipped)}.")
        lines.append("")
    for run in runs:
        prefix = f"{chan_instance}." if run.level() == "partition" else ""
        estimate = sram_estimate(run, counts, prefix)
        before = dict.fromkeys(CLASSES, 0.0)
        after = dict.fromkeys(CLASSES, 0.0)
        for name, (measured, estimated, scale) in sorted(estimate.items()):
            rows.append([f"{run.label}: {name}", f"{scale['B_MEN']:.4f}", f"{scale['A_MEN']:.4f}"] +
                        [f"{measured[kind]:.3f} / {estimated[kind]:.3f}" for kind in CLASSES[:5]])
            for kind in CLASSES:
                before[kind] += measured[kind]
                after[kind] += estimated[kind]
        totals[run.label] = (before, after)
    lines.append(power_ratios.table(["SRAM", "writes", "reads"] + [f"{TITLES[kind]} before / after"
                                                                   for kind in CLASSES[:5]], rows))
    rows = []
    for label, (before, after) in totals.items():
        rows.append([label, figure(sum(before.values())), figure(sum(after.values())),
                     figure(sum(after.values()) - sum(before.values()))])
    if pairing:
        top, chan, count = pairing
        before = sum(totals[top.label][0].values()) + count * sum(totals[chan.label][0].values())
        after = sum(totals[top.label][1].values()) + count * sum(totals[chan.label][1].values())
        rows.append([f"full load (top + {count} x partition)", figure(before), figure(after), figure(after - before)])
    lines.append(power_ratios.table(["run", "SRAMs before", "SRAMs after", "change"], rows))
    return lines


RTL = ["rtl/hma_top.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="RUN",
                        help="output folder of a sign-off run with a power check (power/instances.tsv, "
                             "power/clocks.log, power/power.tcl, activity/activity.tcl, layout/final.v, "
                             "report.json); a top run and a partition run over the same full-load window "
                             "are combined into the full load")
    parser.add_argument("--rtl", default=RTL[0], help="the top's RTL, which names the pass-through instance")
    parser.add_argument("--counts", help="window counts of every bank before and after (flow/bank_counts.py), "
                                         "to estimate the SRAMs of the full-load runs again")
    parser.add_argument("--chan-instance", default="u_chan0",
                        help="the top's partition instance that the partition runs measure (default u_chan0)")
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--tsv", help="write run, unit, class and mW here")
    args = parser.parse_args()
    RTL[0] = args.rtl

    try:
        runs = [Run(folder) for folder in args.runs]
        tables = {run.label: breakdown(run) for run in runs}
        if len({run.label for run in runs}) != len(runs):
            raise BreakdownError("two runs have the same folder name")
        text = ["Power breakdown", "===============", ""]
        text.append("Classes: SRAM read, write and clock are the states of the SRAMs' clock pins in the Liberty "
                    "view, paid at the clock's density times the probability of each state from the annotated "
                    "duties of the enables (as the timer does). SRAM pins is the rest of the SRAM's internal "
                    "power and the switching power of its outputs. Clock tree, registers and comb. follow the "
                    "power check's own groups (power/clocks.log). Cells without a name of the RTL go to the units "
                    "that their outputs reach, by the number of paths.")
        text.append("")
        for run in runs:
            text += run_section(run, tables[run.label])

        pairing = None
        tops = [run for run in runs if run.level() == "top"]
        chans = [run for run in runs if run.level() == "partition"]
        for top in tops:
            if top.run != "test=workload":
                continue
            matches = [chan for chan in chans if chan.run == top.run and chan.window == top.window
                       and all(top.cells[name] == chan.module for name in top.partitions)]
            if matches:
                pairing = (top, matches[0], len(top.partitions))
                lines = combined_section(top, tables[top.label], matches[0], tables[matches[0].label])
                text += lines
                break
        if any(top.run == "test=workload" for top in tops) and chans and not pairing:
            text += ["No partition run has the top's full-load run and window, so no full load is combined.", ""]

        if args.counts:
            releases, counts = read_counts(args.counts)
            text += estimate_section(runs, args.counts, releases, counts, args.chan_instance, pairing)
    except BreakdownError as error:
        print(f"power breakdown: {error}")
        print("power breakdown FAIL")
        return 1

    output = "\n".join(text) + "\n"
    sys.stdout.write(output)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(output)
    if args.tsv:
        os.makedirs(os.path.dirname(args.tsv) or ".", exist_ok=True)
        with open(args.tsv, "w") as handle:
            handle.write("run\tunit\tclass\tmw\n")
            for label, table in tables.items():
                for unit, row in sorted(table.items()):
                    for kind in CLASSES:
                        handle.write(f"{label}\t{unit}\t{kind}\t{row[kind]:.6f}\n")
    print("power breakdown PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

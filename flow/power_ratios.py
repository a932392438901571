#!/usr/bin/env python3
"""Idle and two-channel power as fractions of full load, from the sign-off power reports.

With the partition's own runs given, the top's reports supply only the top's own cells and
SRAMs, and each partition instance counts with the partition run of its state in that case."""

import argparse
import math
import os
import re
import sys

# The specification's limits (section Clock gating and power)
IDLE_LIMIT = 0.15
TWO_CHANNEL_LIMIT = 0.65

INSTANCE_COLUMNS = ("instance", "inst", "name")
POWER_COLUMN = re.compile(r"^(total|total_power|power)([ _]?\(?(w|mw|uw|nw)\)?)?$", re.I)
TO_MW = {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6}

# The two_channel run keeps channels 0 and 2 running and disables 1 and 3. A disabled
# channel sees what channel 0 sees in the idle run: clocks running, no samples, gate closed.
TWO_CHANNEL_RUNNING = ("u_chan0", "u_chan2")

# Repeaters that the layout adds: buffers, inverters and hold delay cells, with their outputs
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
REPEATER_OUTPUTS = ("X", "Y")


class ReportError(Exception):
    pass


def pass_through_instance(rtl):
    """Instance name of the pass-through module in the top's RTL, and the signals on its ports."""
    try:
        with open(rtl) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {rtl}: {error}")
    found = re.findall(r"^\s*hma_passthrough\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if len(found) != 1:
        raise ReportError(f"{rtl} has {len(found)} instances of hma_passthrough, expected one")
    name, connections = found[0]
    signals = set(re.findall(r"\.\w+\s*\(\s*(\w+)", connections))
    return name, signals


def partition_instances(rtl):
    """Instance names of the hardened partition in the top's RTL."""
    with open(rtl) as handle:
        text = handle.read()
    names = re.findall(r"^\s*hma_chan\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)
    if not names:
        raise ReportError(f"{rtl} has no instance of hma_chan")
    missing = [name for name in TWO_CHANNEL_RUNNING if name not in names]
    if missing:
        raise ReportError(f"{rtl} has no partition instance {', '.join(missing)}")
    return names


def pass_through_repeaters(netlist, excluded_name, stage_ports):
    """Repeaters of the final netlist that serve only the pass-through stages and their ports.

    A buffer, inverter or delay cell belongs to the stages when its output drives only cells of
    the stages or a port of the top that the stages drive. Working back from the stages, this
    takes in their clock tree, reset tree, hold buffers and the repeaters on their data nets.
    """
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {netlist}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    # Ports of the top
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ReportError(f"{netlist} holds no module")
    outputs = {}
    for width, name in re.findall(r"^\s*output\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(3), re.M):
        if width:
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            outputs[name] = {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            outputs[name] = {name}
    if not outputs:
        raise ReportError(f"{netlist}: module {module.group(1)} declares no output")

    # Instances and the nets on their pins
    cells = {}
    pins = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign|supply[01])\b", statement):
            if statement.startswith("assign"):
                raise ReportError(f"{netlist}: assign statements are not read ('{statement[:60]}')")
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ReportError(f"{netlist}: cannot read the statement '{statement[:60]}'")
        cell, name, connections = found.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = []
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            for token in re.findall(r"\\\S+|[^\s{},]+", net):
                token = token.lstrip("\\")
                if not re.fullmatch(r"[^\s:']+", token):
                    raise ReportError(f"{netlist}: instance {name} pin {pin}: cannot read the net '{token}'")
                pins[name].append((pin, token))
    stages = {name for name in cells if excluded_name in name}
    if not stages:
        raise ReportError(f"{netlist}: no instance name contains {excluded_name}")

    on_net = {}
    for name, connections in pins.items():
        for pin, net in connections:
            on_net.setdefault(net, []).append(name)
    port_nets = set().union(*outputs.values())
    stage_port_nets = set().union(*(outputs[port] for port in stage_ports if port in outputs))
    if not stage_port_nets:
        raise ReportError(f"{netlist}: none of {', '.join(sorted(stage_ports))} is an output of the top")

    # Work back from the stages
    repeaters = set()
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in stages or name in repeaters or not REPEATER.match(cell):
                continue
            driven = [net for pin, net in pins[name] if pin in REPEATER_OUTPUTS]
            if len(driven) > 1:
                raise ReportError(f"{netlist}: repeater {name} ({cell}) has more than one output pin")
            if not driven:
                continue
            net = driven[0]
            loads = [other for other in on_net[net] if other != name]
            if net in port_nets and net not in stage_port_nets:
                continue
            if not loads and net not in stage_port_nets:
                continue
            if all(other in stages or other in repeaters for other in loads):
                repeaters.add(name)
                changed = True
    return stages, repeaters


def read_report(path):
    """Power of each instance from a report, or from power/instances.tsv in a run's folder."""
    if os.path.isdir(path):
        path = os.path.join(path, "power", "instances.tsv")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")

    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip()]
    if not rows:
        raise ReportError(f"{path} is empty")
    header = [cell.strip() for cell in rows[0][1].split("\t")]
    instance_columns = [index for index, cell in enumerate(header) if cell.lower() in INSTANCE_COLUMNS]
    power_columns = [index for index, cell in enumerate(header) if POWER_COLUMN.match(cell)]
    if len(instance_columns) != 1 or len(power_columns) != 1:
        raise ReportError(f"{path}: header {header} has no single instance column and single total power column")
    name_column = instance_columns[0]
    power_column = power_columns[0]

    power = {}
    for number, line in rows[1:]:
        cells = [cell.strip() for cell in line.split("\t")]
        if len(cells) != len(header):
            raise ReportError(f"{path}:{number}: {len(cells)} fields where the header has {len(header)}")
        try:
            value = float(cells[power_column])
        except ValueError:
            raise ReportError(f"{path}:{number}: power '{cells[power_column]}' is not a number")
        # Liberty's internal power may be negative (antenna diodes, a few pW), so only the sums must be positive
        if not math.isfinite(value):
            raise ReportError(f"{path}:{number}: power {value} is not a finite figure")
        name = cells[name_column]
        if not name or name in power:
            raise ReportError(f"{path}:{number}: instance '{name}' is empty or repeated")
        power[name] = value
    if not power:
        raise ReportError(f"{path} lists no instances")
    if sum(power.values()) <= 0:
        raise ReportError(f"{path}: the instances' power adds up to {sum(power.values())}, which is not positive")
    unit = POWER_COLUMN.match(header[power_column]).group(3)
    if not unit:
        raise ReportError(f"{path}: column '{header[power_column]}' gives no unit")
    return path, {name: value * TO_MW[unit.lower()] for name, value in power.items()}


def read_runs(paths, level):
    """The three runs of one level, which must list the same instances."""
    runs = {run: read_report(path) for run, path in paths.items()}
    instances = set(runs["workload"][1])
    for run, (path, power) in runs.items():
        if set(power) != instances:
            raise ReportError(f"{path} lists other instances than the {level} workload's report: not the same netlist")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="folder of the top's full-load run, or its instances.tsv")
    parser.add_argument("--two-channel", required=True, help="folder of the top's two-channel run, or its instances.tsv")
    parser.add_argument("--idle", required=True, help="folder of the top's idle run, or its instances.tsv")
    parser.add_argument("--chan-workload", help="the partition's full-load run, as channel 0 of the top's bench")
    parser.add_argument("--chan-two-channel", help="the partition's two-channel run")
    parser.add_argument("--chan-idle", help="the partition's idle run")
    parser.add_argument("--netlist", help="the top's final netlist (default: layout/final.v in the workload's folder)")
    parser.add_argument("--rtl", default="rtl/hma_top.sv", help="the top's RTL, which names the pass-through instance")
    args = parser.parse_args()

    top_paths = {"workload": args.workload, "two_channel": args.two_channel, "idle": args.idle}
    chan_paths = {"workload": args.chan_workload, "two_channel": args.chan_two_channel, "idle": args.chan_idle}
    per_level = any(chan_paths.values())

    try:
        if per_level and not all(chan_paths.values()):
            raise ReportError("the partition needs all three runs: workload, two-channel and idle")
        excluded_name, stage_ports = pass_through_instance(args.rtl)
        netlist = args.netlist or os.path.join(args.workload, "layout", "final.v")
        stages, repeaters = pass_through_repeaters(netlist, excluded_name, stage_ports)
        top = read_runs(top_paths, "top's")
        partitions = partition_instances(args.rtl) if per_level else []
        chan = read_runs(chan_paths, "partition's") if per_level else {}

        counted = {}
        for run, (path, power) in top.items():
            missing = sorted((stages | repeaters | set(partitions)) - set(power))
            if missing:
                raise ReportError(f"{path} does not list {missing[0]} of {netlist} ({len(missing)} missing)")
            total = sum(power.values())
            stage_mw = sum(power[name] for name in stages)
            repeater_mw = sum(power[name] for name in repeaters)
            own = total - stage_mw - repeater_mw - sum(power[name] for name in partitions)
            line = (f"power: {run}: pass-through {stage_mw + repeater_mw:.3f} mW ({len(stages)} "
                    f"{excluded_name} cells {stage_mw:.3f}, {len(repeaters)} repeaters {repeater_mw:.3f})")
            if not per_level:
                counted[run] = own
                print(f"{line}, {total:.3f} mW in all, {own:.3f} mW counted ({path})")
                continue

            # Each partition at its own run's power for its state in this case
            states = {name: run for name in partitions}
            if run == "two_channel":
                states = {name: "two_channel" if name in TWO_CHANNEL_RUNNING else "idle" for name in partitions}
            partition_mw = {name: sum(chan[state][1].values()) for name, state in states.items()}
            counted[run] = own + sum(partition_mw.values())
            shares = ", ".join(f"{name} {partition_mw[name]:.3f} ({states[name]})" for name in partitions)
            print(f"{line}, top's own {own:.3f} mW ({path}), partitions {sum(partition_mw.values()):.3f} mW "
                  f"({shares}), {counted[run]:.3f} mW counted")
        if per_level:
            for run, (path, power) in chan.items():
                print(f"power: partition {run}: {sum(power.values()):.3f} mW ({path})")
        if counted["workload"] <= 0:
            raise ReportError("the workload's counted power is not positive")
    except ReportError as error:
        print(f"power: {error}")
        print("power ratios FAIL: the reports cannot be read")
        return 2

    failures = 0
    for run, limit in (("idle", IDLE_LIMIT), ("two_channel", TWO_CHANNEL_LIMIT)):
        ratio = counted[run] / counted["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"power: {run} / workload = {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {verdict}")
    print(f"power ratios {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

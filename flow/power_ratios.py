#!/usr/bin/env python3
"""Idle and two-channel power as fractions of full load, from the sign-off power reports.

With the partition's own runs given, the top's reports supply only the top's own cells and
SRAMs, and each partition instance counts with the partition run of its state in that case.
With --report, it also writes the power and IR drop report for hand-off."""

import argparse
import json
import math
import os
import re
import sys
import textwrap

# The specification's limits (section Clock gating and power)
IDLE_LIMIT = 0.15
TWO_CHANNEL_LIMIT = 0.65

# The specification's limit on static drop per rail, both levels together, at 1.25 times
# full-load power (section Power grid and IR drop)
IR_LIMIT_PCT = 2.0
IR_SCALE = 1.25

CASES = ("workload", "two_channel", "idle")
CASE_TITLES = {"workload": "full load", "two_channel": "two-channel", "idle": "idle"}

INSTANCE_COLUMNS = ("instance", "inst", "name")
POWER_COLUMN = re.compile(r"^(total|total_power|power)([ _]?\(?(w|mw|uw|nw)\)?)?$", re.I)
TO_MW = {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6}
SRAM_CELL = re.compile(r"^RM_IHPSG13_")

# The two_channel run keeps channels 0 and 2 running and disables 1 and 3. Channel 0's run
# stands for both running channels, and each disabled channel has a run of its own.
TWO_CHANNEL_RUNNING = ("u_chan0", "u_chan2")

# Repeaters that the layout adds: buffers, inverters and hold delay cells, with their outputs
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
REPEATER_OUTPUTS = ("X", "Y")


# Layouts that a run reads only as the start of its frozen check, such as the released top
# under an ECO, and which are therefore not the layout whose power it gives
FROZEN_STARTS = set()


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


class Run:
    """One sign-off power run: each instance's power and cell, and what its report.json says."""

    def __init__(self, folder):
        self.folder = folder
        self.path, self.power, self.cells = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.report = os.path.join(folder, "report.json")
        try:
            with open(self.report) as handle:
                report = json.load(handle)
            power = report["checks"]["power"]
            status = power["status"]
            items = {item["name"]: item["text"] for item in power["items"]}
            notes = list(power["notes"])
            self.inputs = dict(report["inputs"])
            self.power_mw = float(power["figures"]["power_mw"]["value"])
            self.checks = report["checks"]
        except OSError as error:
            raise ReportError(f"cannot read {self.report}: {error}")
        except (ValueError, KeyError, TypeError) as error:
            raise ReportError(f"{self.report} gives no power check with items, notes and inputs ({error})")
        if status != "pass":
            raise ReportError(f"{self.report}: the power check says {status}")

        found = re.search(r" on the run (\S+), mode ", items.get("total", ""))
        if not found:
            raise ReportError(f"{self.report}: the power check's total does not name its run")
        self.run = found.group(1)
        windows = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note) for note in notes]
        windows = [window for window in windows if window]
        if len(windows) != 1:
            raise ReportError(f"{self.report}: the power check's notes give no single window")
        self.window = tuple(float(bound) for bound in windows[0].groups())
        layouts = [digest for name, digest in self.inputs.items()
                   if name.endswith(".def") and name not in FROZEN_STARTS]
        if len(layouts) != 1:
            raise ReportError(f"{self.report}: the inputs name {len(layouts)} layouts (.def), expected one")
        self.layout = layouts[0]

    def split(self, left_out=()):
        """Cell and SRAM power in mW, without the instances left out."""
        if self.cells is None:
            raise ReportError(f"{self.path} has no cell column, so its SRAMs are not known")
        counted = [name for name in self.power if name not in left_out]
        sram = sum(self.power[name] for name in counted if SRAM_CELL.match(self.cells[name]))
        return sum(self.power[name] for name in counted) - sram, sram

    def total(self):
        return sum(self.power.values())


def read_instances(path):
    """Power in mW of each instance in power/instances.tsv, and its cell where a column gives it."""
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
    cell_columns = [index for index, cell in enumerate(header) if cell.lower() == "cell"]

    power = {}
    cells = {}
    for number, line in rows[1:]:
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(header):
            raise ReportError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            value = float(fields[power_column])
        except ValueError:
            raise ReportError(f"{path}:{number}: power '{fields[power_column]}' is not a number")
        # Liberty's internal power may be negative (antenna diodes, a few pW), so only the sums must be positive
        if not math.isfinite(value):
            raise ReportError(f"{path}:{number}: power {value} is not a finite figure")
        name = fields[name_column]
        if not name or name in power:
            raise ReportError(f"{path}:{number}: instance '{name}' is empty or repeated")
        power[name] = value
        if cell_columns:
            cells[name] = fields[cell_columns[0]]
    if not power:
        raise ReportError(f"{path} lists no instances")
    if sum(power.values()) <= 0:
        raise ReportError(f"{path}: the instances' power adds up to {sum(power.values())}, which is not positive")
    unit = POWER_COLUMN.match(header[power_column]).group(3)
    if not unit:
        raise ReportError(f"{path}: column '{header[power_column]}' gives no unit")
    return path, {name: value * TO_MW[unit.lower()] for name, value in power.items()}, (cells if cell_columns else None)


def same_netlist(runs, level):
    """The runs of one level must list the same instances and come from the same layout."""
    first = runs[0]
    for run in runs[1:]:
        if set(run.power) != set(first.power):
            raise ReportError(f"{run.path} lists other instances than {first.path}: not the same netlist")
        if run.layout != first.layout:
            raise ReportError(f"{run.report} and {first.report} come from different layouts of the {level}")


def same_case(case, runs):
    """Every run of a case must be its testbench run, over the same window."""
    for run in runs:
        if run.run != f"test={case}":
            raise ReportError(f"{run.report} measured the run {run.run}, not test={case}")
        if run.window != runs[0].window:
            raise ReportError(f"{run.report} counts {run.window[0]} to {run.window[1]} ns, "
                              f"{runs[0].report} {runs[0].window[0]} to {runs[0].window[1]} ns")


def read_drop(run, level):
    """Static drop of each rail from the ir check of a whole run: percent, limit, mV, status."""
    check = run.checks.get("ir")
    if not check:
        raise ReportError(f"{run.report} has no ir check: the {level}'s whole run is needed")
    drops = {}
    try:
        status = check["status"]
        items = check["items"]
        for item in items:
            if not item["name"].startswith("drop/"):
                continue
            found = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at ", item["text"])
            if not found:
                raise ReportError(f"{run.report}: cannot read the ir item {item['name']}: '{item['text']}'")
            percent, limit, millivolts = (float(value) for value in found.groups())
            drops[item["name"][len("drop/"):]] = (percent, limit, millivolts, item["status"])
    except (KeyError, TypeError) as error:
        raise ReportError(f"{run.report}: the ir check has no items with names and texts ({error})")
    if status not in ("pass", "fail") or not drops:
        raise ReportError(f"{run.report}: the ir check says {status} and gives {len(drops)} rails")
    return drops


def table(header, rows):
    """A reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def write_report(path, top, shares, combined, ratios, drops, sums, excluded):
    """The power and IR drop report for hand-off, in reStructuredText."""
    stage_count, repeater_count, excluded_name = excluded
    full = sum(combined["workload"])
    chan = shares["workload"][0][1]

    def paragraph(words):
        return textwrap.fill(words, width=96) + "\n"

    text = [
        ".. Generated by flow/power_ratios.py (make power-report) from the sign-off runs listed below.\n",
        "Power and IR drop for hand-off\n==============================\n",
        paragraph("Power is cell and SRAM power of the final netlists on the testbench runs of the "
                  "specification, from the sign-off command's power check at the typical corner with extracted "
                  "parasitics. The top's runs count each partition at a fixed figure, so a partition instance "
                  "counts here with a partition run in which its final netlist stands in the top's testbench as "
                  f"that instance. The pass-through stages are left out: the {stage_count} cells of "
                  f"``{excluded_name}`` and the {repeater_count} repeaters that serve only them, found in the "
                  "top's final netlist."),
        "Runs\n----\n",
    ]
    rows = []
    for case in CASES:
        for names, run in [(["top"], top[case])] + shares[case]:
            rows.append([CASE_TITLES[case], ", ".join(names), run.run,
                         f"{run.window[0]:,.1f} to {run.window[1]:,.1f}", run.folder])
    text.append(table(["case", "measured", "run", "window (ns)", "folder"], rows))
    text.append(paragraph(f"The top's runs are of the layout whose DEF has SHA-256 ``{top['workload'].layout[:12]}``, "
                          f"the partition's of ``{chan.layout[:12]}``."))

    text += ["Power\n-----\n",
             paragraph("All figures are in mW. A partition row gives one instance. SRAM power comes from the "
                       "kit's typical Liberty view of the macro with the simulated activity, so the SRAM figures "
                       "and shares are estimates. Activity comes from a run without cell delays, so glitch power "
                       "is left out.")]
    rows = []
    for case in CASES:
        cells, sram = top[case].split(top[case].left_out)
        rows.append([CASE_TITLES[case], "top's own", f"{cells:.3f}", f"{sram:.3f}", f"{cells + sram:.3f}"])
        rows.append([CASE_TITLES[case], "pass-through (left out)", "", "", f"{top[case].pass_through:.3f}"])
        for names, run in shares[case]:
            cells, sram = run.split()
            rows.append([CASE_TITLES[case], ", ".join(names), f"{cells:.3f}", f"{sram:.3f}", f"{cells + sram:.3f}"])
    text.append(table(["case", "part", "cells", "SRAMs (estimate)", "total"], rows))
    rows = []
    for case in CASES:
        cells, sram = combined[case]
        ratio = ratios.get(case)
        rows.append([CASE_TITLES[case], f"{cells:.3f}", f"{sram:.3f}", f"{cells + sram:.3f}",
                     f"{100 * sram / (cells + sram):.1f}%", f"{100 * (cells + sram) / full:.1f}%",
                     f"{100 * ratio[1]:.0f}%" if ratio else "", ratio[2] if ratio else ""])
    text.append(paragraph("Both levels together, with the partition instances as above:"))
    text.append(table(["case", "cells", "SRAMs (estimate)", "total", "SRAM share (estimate)", "of full load",
                       "limit", "result"], rows))

    text += ["Static IR drop\n--------------\n",
             paragraph("The ir check of each level's whole run gives the static drop at that level's full-load "
                       f"power_mw: {top['workload'].power_mw:.3f} mW at the top, with the pass-through and each "
                       f"partition at ``macro_mw``, and {chan.power_mw:.3f} mW in a partition. The sign-off command "
                       f"has no setting that scales power, so the drop at {IR_SCALE} times full load is {IR_SCALE} "
                       "times the checked drop, because with ideal supplies the static drop is linear in the load "
                       "current. The two levels' worst drops are added per rail, although they lie at different "
                       "places, so the sum is on the safe side.")]
    rows = []
    for level in ("top", "partition"):
        for rail, (percent, limit, millivolts, status) in drops[level].items():
            rows.append([level, rail, f"{percent:.3f}% ({millivolts:.2f} mV)", f"{limit:g}%", status.upper(),
                         f"{IR_SCALE * percent:.3f}%", "", ""])
    for rail, total in sums.items():
        rows.append(["both", rail, "", "", "", f"{total:.3f}%", f"{IR_LIMIT_PCT:g}%",
                     "PASS" if total <= IR_LIMIT_PCT else "FAIL"])
    text.append(table(["level", "rail", "full load", "sign-off limit", "ir check", f"at {IR_SCALE} x", "limit",
                       "result"], rows))

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(text))
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="folder of the top's full-load run")
    parser.add_argument("--two-channel", required=True, help="folder of the top's two-channel run")
    parser.add_argument("--idle", required=True, help="folder of the top's idle run")
    parser.add_argument("--chan-workload", help="the partition's full-load run, as channel 0 of the top's bench")
    parser.add_argument("--chan-two-channel", help="the partition's two-channel run, as channel 0")
    parser.add_argument("--chan-idle", help="the partition's idle run, as channel 0")
    parser.add_argument("--chan-disabled", action="append", default=[], metavar="INSTANCE=FOLDER",
                        help="the partition's two-channel run as a disabled channel, once for each")
    parser.add_argument("--netlist", help="the top's final netlist (default: layout/final.v in the workload's folder)")
    parser.add_argument("--rtl", default="rtl/hma_top.sv", help="the top's RTL, which names the pass-through instance")
    parser.add_argument("--frozen-start", action="append", default=[],
                        help="a layout that the runs read only as the start of their frozen check")
    parser.add_argument("--report", help="write the power and IR drop report here (needs the partition's runs)")
    args = parser.parse_args()
    FROZEN_STARTS.update(args.frozen_start)

    top_paths = {"workload": args.workload, "two_channel": args.two_channel, "idle": args.idle}
    chan_paths = {"workload": args.chan_workload, "two_channel": args.chan_two_channel, "idle": args.chan_idle}
    per_level = any(chan_paths.values()) or bool(args.chan_disabled)

    try:
        if per_level and not all(chan_paths.values()):
            raise ReportError("the partition needs all three runs: workload, two-channel and idle")
        if args.report and not per_level:
            raise ReportError("the report needs the partition's runs")
        excluded_name, stage_ports = pass_through_instance(args.rtl)
        netlist = args.netlist or os.path.join(args.workload, "layout", "final.v")
        stages, repeaters = pass_through_repeaters(netlist, excluded_name, stage_ports)
        top = {case: Run(path) for case, path in top_paths.items()}
        same_netlist(list(top.values()), "top")
        partitions = partition_instances(args.rtl) if per_level else []

        # Partition runs of each case, and the instances that each stands for
        shares = {}
        if per_level:
            chan = {case: Run(path) for case, path in chan_paths.items()}
            disabled = {}
            for entry in args.chan_disabled:
                name, _, folder = entry.partition("=")
                if name not in partitions or name in TWO_CHANNEL_RUNNING or name in disabled or not folder:
                    raise ReportError(f"--chan-disabled {entry}: not INSTANCE=FOLDER for a disabled channel "
                                      f"of {', '.join(name for name in partitions if name not in TWO_CHANNEL_RUNNING)}")
                disabled[name] = Run(folder)
            missing = [name for name in partitions if name not in TWO_CHANNEL_RUNNING and name not in disabled]
            if missing:
                raise ReportError(f"no two-channel run of the disabled channel {', '.join(missing)} (--chan-disabled)")
            same_netlist(list(chan.values()) + list(disabled.values()), "partition")
            for case in CASES:
                shares[case] = [(partitions, chan[case])]
            shares["two_channel"] = [([name for name in partitions if name in TWO_CHANNEL_RUNNING], chan["two_channel"])]
            shares["two_channel"] += [([name], disabled[name]) for name in partitions if name in disabled]
        for case in CASES:
            same_case(case, [top[case]] + [run for names, run in shares.get(case, [])])

        counted = {}
        combined = {}
        for case, run in top.items():
            missing = sorted((stages | repeaters | set(partitions)) - set(run.power))
            if missing:
                raise ReportError(f"{run.path} does not list {missing[0]} of {netlist} ({len(missing)} missing)")
            total = run.total()
            stage_mw = sum(run.power[name] for name in stages)
            repeater_mw = sum(run.power[name] for name in repeaters)
            own = total - stage_mw - repeater_mw - sum(run.power[name] for name in partitions)
            run.left_out = stages | repeaters | set(partitions)
            run.pass_through = stage_mw + repeater_mw
            line = (f"power: {case}: pass-through {stage_mw + repeater_mw:.3f} mW ({len(stages)} "
                    f"{excluded_name} cells {stage_mw:.3f}, {len(repeaters)} repeaters {repeater_mw:.3f})")
            if not per_level:
                counted[case] = own
                print(f"{line}, {total:.3f} mW in all, {own:.3f} mW counted ({run.path})")
                continue

            partition_mw = sum(len(names) * share.total() for names, share in shares[case])
            counted[case] = own + partition_mw
            listed = ", ".join(f"{' '.join(names)} {share.total():.3f} each ({share.folder})"
                               for names, share in shares[case])
            print(f"{line}, top's own {own:.3f} mW ({run.path}), partitions {partition_mw:.3f} mW "
                  f"({listed}), {counted[case]:.3f} mW counted")
            if args.report:
                cells, sram = run.split(run.left_out)
                for names, share in shares[case]:
                    share_cells, share_sram = share.split()
                    cells += len(names) * share_cells
                    sram += len(names) * share_sram
                combined[case] = (cells, sram)
        if counted["workload"] <= 0:
            raise ReportError("the workload's counted power is not positive")

        drops = {}
        sums = {}
        if args.report:
            drops = {"top": read_drop(top["workload"], "top"), "partition": read_drop(shares["workload"][0][1], "partition")}
            if set(drops["top"]) != set(drops["partition"]):
                raise ReportError(f"the top's rails {sorted(drops['top'])} are not the partition's {sorted(drops['partition'])}")
            sums = {rail: IR_SCALE * (drops["top"][rail][0] + drops["partition"][rail][0]) for rail in drops["top"]}
    except ReportError as error:
        print(f"power: {error}")
        print("power ratios FAIL: the reports cannot be read")
        return 2

    failures = 0
    ratios = {}
    for case, limit in (("idle", IDLE_LIMIT), ("two_channel", TWO_CHANNEL_LIMIT)):
        ratio = counted[case] / counted["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failures += verdict == "FAIL"
        ratios[case] = (ratio, limit, verdict)
        print(f"power: {case} / workload = {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {verdict}")
    for rail, total in sums.items():
        verdict = "PASS" if total <= IR_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"power: IR drop {rail} at {IR_SCALE} x full load: top {IR_SCALE * drops['top'][rail][0]:.3f}% + "
              f"partition {IR_SCALE * drops['partition'][rail][0]:.3f}% = {total:.3f}% (limit {IR_LIMIT_PCT:g}%) {verdict}")
    if args.report:
        write_report(args.report, top, shares, combined, ratios, drops, sums,
                     (len(stages), len(repeaters), excluded_name))
        print(f"power: report written to {args.report}")
    print(f"power ratios {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

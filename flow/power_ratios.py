#!/usr/bin/env python3
"""Idle and two-channel power as fractions of full load, from the sign-off power reports."""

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


class ReportError(Exception):
    pass


def pass_through_instance(rtl):
    """Instance name of the pass-through module in the top's RTL."""
    try:
        with open(rtl) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {rtl}: {error}")
    names = re.findall(r"^\s*hma_passthrough\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)
    if len(names) != 1:
        raise ReportError(f"{rtl} has {len(names)} instances of hma_passthrough, expected one")
    return names[0]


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
        if not math.isfinite(value) or value < 0:
            raise ReportError(f"{path}:{number}: power {value} is not a finite, non-negative figure")
        name = cells[name_column]
        if not name or name in power:
            raise ReportError(f"{path}:{number}: instance '{name}' is empty or repeated")
        power[name] = value
    if not power:
        raise ReportError(f"{path} lists no instances")
    return path, header[power_column], power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="folder of the full-load run, or its instances.tsv")
    parser.add_argument("--two-channel", required=True, help="folder of the two-channel run, or its instances.tsv")
    parser.add_argument("--idle", required=True, help="folder of the idle run, or its instances.tsv")
    parser.add_argument("--rtl", default="rtl/hma_top.sv", help="the top's RTL, which names the pass-through instance")
    args = parser.parse_args()

    try:
        excluded_name = pass_through_instance(args.rtl)
        runs = {}
        for run, path in (("workload", args.workload), ("two_channel", args.two_channel), ("idle", args.idle)):
            runs[run] = read_report(path)

        instances = set(runs["workload"][2])
        units = {run: report[1] for run, report in runs.items()}
        for run, (path, unit, power) in runs.items():
            if set(power) != instances:
                raise ReportError(f"{path} lists other instances than the workload's report: not the same netlist")
            if unit != units["workload"]:
                raise ReportError(f"{path} gives power as '{unit}', the workload's report as '{units['workload']}'")

        # Power without the pass-through stages
        counted = {}
        for run, (path, unit, power) in runs.items():
            excluded = {name: value for name, value in power.items() if excluded_name in name}
            if not excluded:
                raise ReportError(f"{path}: no instance name contains {excluded_name}")
            total = sum(power.values())
            counted[run] = total - sum(excluded.values())
            print(f"power: {run}: {total:.6g} in all, {sum(excluded.values()):.6g} in {len(excluded)} "
                  f"{excluded_name} instances, {counted[run]:.6g} counted ({unit}, {path})")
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

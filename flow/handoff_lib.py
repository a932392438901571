#!/usr/bin/env python3
"""The top's Liberty against its routed netlist: constraints and wrapper, then the port slacks compared."""

import argparse
import csv
import re
import sys

PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
PIN_TARGETS = re.compile(r" -to (\[list( \[get_pins \{[^}]*\}\])+\]|\[get_pins \{[^}]*\}\])")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+)\s*;")
CHECKS = {"setup_rise": "setup", "setup_fall": "setup", "hold_rise": "hold", "hold_fall": "hold",
          "max_rise": "output max", "max_fall": "output max", "min_rise": "output min", "min_fall": "output min"}


def prepare(args):
    """Constraints that both sides can read, and a wrapper that holds the Liberty cell."""
    with open(args.sdc) as handle:
        lines = handle.read().splitlines()

    # Continued lines are read whole
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)

    # The Liberty was written without driving cells, and its wrapper has no registers for the
    # budgets to count from, so both sides take the budgets from the clock ports. A bound from
    # a reset port into its synchronizers' pins keeps its port alone, since the wrapper has no
    # such pins; on the routed side the same bound then covers every path from the port.
    kept = []
    unbound = 0
    for line in joined:
        if line.startswith(("set_driving_cell", "current_design")):
            continue
        if line.startswith(("set_max_delay", "set_min_delay")) and "-from [get_ports" in line:
            line, count = PIN_TARGETS.subn("", line)
            unbound += count
        kept.append(REFERENCE.sub("", line))
    left = sum("get_pins" in line for line in kept)
    if left:
        print(f"liberty compare: {left} lines of {args.sdc} name a pin in a form not understood")
        return 1
    with open(args.compare_sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.match(r"\s*module\s+hma_top\s*\((.*?)\);", text, re.S)
    declarations = []
    for line in (text[header.end():].splitlines() if header else []):
        found = DECLARATION.match(line)
        if not found and line.strip():
            break
        if found:
            declarations.append(found.groups())
    if not header or not declarations:
        print(f"liberty compare: no port list of hma_top in {args.netlist}")
        return 1
    names = [name for _, _, name in declarations]
    with open(args.model, "w") as handle:
        handle.write(f"module hma_top_model ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  hma_top u_model (\n    {connections});\nendmodule\n")
    print(f"liberty compare: {len(names)} port declarations, {len(joined) - len(kept)} lines dropped and "
          f"{unbound} bounds from a port kept from the port alone in {args.sdc}")
    return 0


def port_delays(path):
    """Clock of each port that carries an input or output delay."""
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith(("set_input_delay", "set_output_delay")):
                clock = CLOCK.search(line)
                for port in PORTS.findall(line):
                    clocks[port] = clock.group(1) if clock else "none"
    return clocks


def read_slacks(path, failures):
    slacks = {}
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if len(row) != 3 or row[1] not in CHECKS:
                failures.append(f"{path} line {number} is not port,check,slack")
                continue
            try:
                slacks[(row[0], row[1])] = None if row[2] == "none" else float(row[2])
            except ValueError:
                failures.append(f"{path} line {number} has no slack")
    return slacks


# The raw resets are asynchronous: each is bounded by a maximum delay that leaves clock latency
# out, which no arc of a timing model can hold, so the integration notes give the bound instead.
ASYNCHRONOUS = ("core_rst_n", "lite_rst_n", "pt_rst_n")


def compare(args):
    failures = []
    clocks = port_delays(args.compare_sdc)
    for port in ASYNCHRONOUS:
        if clocks.pop(port, None) is not None:
            print(f"liberty compare: {port} not compared, an asynchronous reset")
    routed = read_slacks(args.routed, failures)
    model = read_slacks(args.liberty, failures)
    if not clocks:
        failures.append(f"{args.compare_sdc} sets no port delays")

    # Difference of the Liberty's slack from the routed top's: above zero the Liberty is
    # optimistic, below zero pessimistic
    worst = {}
    compared = 0
    untimed = set()
    for port in sorted(clocks):
        for check, kind in CHECKS.items():
            key = (port, check)
            if key not in routed and key not in model:
                continue
            if key not in routed or key not in model:
                failures.append(f"{port} {check} is in one file only")
                continue
            if routed[key] is None and model[key] is None:
                untimed.add(port)
                continue
            if routed[key] is None or model[key] is None:
                side = "routed top" if model[key] is None else "Liberty"
                failures.append(f"{port} {check}: only the {side} times it")
                continue
            difference = model[key] - routed[key]
            compared += 1
            group = (clocks[port], kind)
            here = (difference, f"{port} {check}")
            low, high = worst.get(group, (here, here))
            worst[group] = (min(low, here), max(high, here))
            if difference > args.optimistic or difference < -args.pessimistic:
                failures.append(f"{port} {check}: Liberty {model[key]:.4f} ns, routed {routed[key]:.4f} ns, "
                                f"difference {difference * 1000:+.1f} ps")

    for port in sorted({port for port, _ in routed} - set(clocks)):
        print(f"liberty compare: {port} not compared, no port delay")
    for port in sorted(untimed):
        print(f"liberty compare: {port} has no timed path on either side")
    print(f"liberty compare: {args.corner}, {compared} arcs, differences in ps (Liberty less routed slack),"
          f" limits +{args.optimistic * 1000:.0f} and -{args.pessimistic * 1000:.0f}")
    for (clock, kind), ((low, low_at), (high, high_at)) in sorted(worst.items()):
        print(f"liberty compare: {args.corner} {clock} {kind}: {low * 1000:+.1f} ({low_at}) to {high * 1000:+.1f} ({high_at})")
    if compared == 0:
        failures.append("no arc was compared")
    for failure in failures[:40]:
        print(f"liberty compare: {failure}")
    if len(failures) > 40:
        print(f"liberty compare: {len(failures) - 40} more failures")
    print(f"liberty compare {'FAIL' if failures else 'PASS'}: {args.corner}, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="write the shared constraints and the wrapper")
    step.add_argument("sdc", help="the top's hand-off SDC of the functional mode")
    step.add_argument("netlist", help="the top's hand-off netlist")
    step.add_argument("compare_sdc", help="constraints to write")
    step.add_argument("model", help="wrapper netlist to write")
    step = commands.add_parser("compare", help="compare the port slacks of both sides")
    step.add_argument("compare_sdc")
    step.add_argument("routed", help="port slacks of the routed top")
    step.add_argument("liberty", help="port slacks of the Liberty under its wrapper")
    step.add_argument("--corner", required=True)
    step.add_argument("--optimistic", type=float, required=True, help="largest difference above zero, ns")
    step.add_argument("--pessimistic", type=float, required=True, help="largest difference below zero, ns")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else compare(args)
    except OSError as error:
        print(f"liberty compare: {error}")
        print("liberty compare FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

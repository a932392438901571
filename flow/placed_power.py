#!/usr/bin/env python3
"""Placed power of the partition: the bench's window, each case's verdict and the table."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TITLES = {"Sequential": "registers", "Combinational": "combinational", "Clock": "clock", "Macro": "macros",
          "Total": "total"}
COLUMNS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
SIGNOFF_GROUPS = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
                  "Clock": "clock_power_mw", "Macro": "macro_power_mw", "Total": "power_mw"}
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"

# The bench prints its window to 0.1 ns, so the recorded window may differ by that much
WINDOW_TOLERANCE_NS = 0.1


class PowerError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")


def one_figure(text, name, path):
    found = re.findall(rf"^FIGURE {name} ({NUMBER})\s*$", text, flags=re.M)
    if len(found) != 1:
        raise PowerError(f"{path} prints FIGURE {name} {len(found)} times, expected once")
    return float(found[0])


# Window
def window(args):
    text = read_text(args.log)
    start = one_figure(text, "accumulate_start_ns", args.log)
    end = one_figure(text, "accumulate_end_ns", args.log)
    if not 0 < start < end:
        raise PowerError(f"{args.log}: the window {start} to {end} ns is empty")
    with open(args.out, "w") as handle:
        handle.write(f"{start} {end} {round(start * 1000)} {round(end * 1000)}\n")
    print(f"placed power: window {start} to {end} ns ({args.log})")


def read_window(folder):
    fields = read_text(os.path.join(folder, "window.txt")).split()
    if len(fields) != 4:
        raise PowerError(f"{folder}/window.txt is not 'START END START_PS END_PS'")
    return float(fields[0]), float(fields[1])


# Case
def power_groups(text, path):
    groups = {}
    for name in GROUPS:
        rows = re.findall(rf"^{name}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\b", text, flags=re.M)
        if len(rows) != 1:
            raise PowerError(f"{path}: the power report has {len(rows)} rows {name}, expected one")
        internal, switching, leakage, total = (float(value) for value in rows[0])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-12:
            raise PowerError(f"{path}: the {name} row does not add up")
        groups[name] = 1e3 * total
    added = sum(groups[name] for name in GROUPS if name != "Total")
    if abs(added - groups["Total"]) > 1e-4 * max(groups["Total"], 1e-9):
        raise PowerError(f"{path}: the groups add up to {added:.6f} mW, the total is {groups['Total']:.6f} mW")
    return groups


def annotation(text, path):
    blocks = re.findall(r"^placed power: activity of .*\n((?:\w+ +\d+\n)+)", text, flags=re.M)
    if len(blocks) != 1:
        raise PowerError(f"{path}: {len(blocks)} activity annotation reports, expected one")
    sources = {}
    for name, count in re.findall(r"^(\w+) +(\d+)$", blocks[0], flags=re.M):
        sources[name] = int(count)
    if "unannotated" not in sources:
        raise PowerError(f"{path}: the activity annotation report gives no unannotated count")
    return sources


def check_case(args):
    folder = args.folder
    start, end = read_window(folder)

    # Activity run: stopped at the window's end, with no error of the bench before it
    stop = read_text(os.path.join(folder, "stop.txt")).split()
    if len(stop) != 2 or stop[0] != "stopped" or not stop[1].isdigit():
        raise PowerError(f"the activity run in {folder} did not end at its time limit (stop.txt: {' '.join(stop)})")
    if abs(int(stop[1]) / 1000 - end) > WINDOW_TOLERANCE_NS:
        raise PowerError(f"the activity run in {folder} stopped at {int(stop[1]) / 1000} ns, not at {end} ns")
    activity = read_text(os.path.join(folder, "activity.log"))
    errors = [line for line in activity.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))]
    if errors:
        raise PowerError(f"the activity run in {folder} failed: {errors[0]}")

    pins = read_text(os.path.join(folder, "pins.log"))
    if not re.search(r"^saif pins PASS$", pins, flags=re.M):
        raise PowerError(f"{folder}/pins.log has no saif pins PASS")
    unknown = re.findall(r"^saif pins: (\d+) nets unknown for part of the window, (\d+) for all of it$", pins, flags=re.M)
    if len(unknown) != 1:
        raise PowerError(f"{folder}/pins.log gives no count of unknown nets")

    path = os.path.join(folder, "power.log")
    text = read_text(path)
    found = re.findall(r"^placed power: (\w+), clocks (\w+), (\S+)$", text, flags=re.M)
    if len(found) != 1 or found[0][0] != args.stage:
        raise PowerError(f"{path}: no report of stage {args.stage}")
    clocks = found[0][1]
    groups = power_groups(text, path)
    sources = annotation(text, path)
    pins_total = sum(sources.values())
    unannotated = sources["unannotated"]
    drivers = re.findall(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found \d+ partially", text, flags=re.M)
    if len(drivers) != 1:
        raise PowerError(f"{path}: no parasitic annotation report")
    bare = [name.replace("\\", "") for name in drivers[0][1].split()]
    if len(bare) != int(drivers[0][0]):
        raise PowerError(f"{path}: {drivers[0][0]} drivers without parasitics, {len(bare)} listed")
    toggles = saif_toggles(os.path.join(folder, "pins.saif"), set(bare))
    switching = [name for name in bare if toggles.get(name, 0) > 0]

    share = 100.0 * unannotated / pins_total if pins_total else 100.0
    print(f"placed power: {args.label}, {args.stage}, {groups['Total']:.3f} mW, window {start} to {end} ns, "
          f"{unannotated} of {pins_total} pins unannotated ({share:.3f}%)")
    if pins_total == 0 or share > args.limit:
        raise PowerError(f"{args.label}: {unannotated} of {pins_total} pins have no activity of their own "
                         f"({share:.3f}%, limit {args.limit}%)")

    result = {"label": args.label, "release": args.release, "stage": args.stage, "clocks": clocks,
              "database": args.database, "database_sha256": sha256(args.database), "window_ns": [start, end],
              "groups_mw": groups, "pins": pins_total, "unannotated": unannotated,
              "drivers_without_parasitics": len(bare), "switching_without_parasitics": switching,
              "unknown_nets": [int(unknown[0][0]), int(unknown[0][1])]}
    with open(os.path.join(folder, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)


def saif_toggles(path, wanted):
    """Toggle counts of the named pins and ports (INSTANCE/PIN or PORT) in a SAIF of saif_pins.py."""
    toggles = {}
    instance = ""
    instances = 0
    for line in read_text(path).splitlines():
        found = re.match(r"^\(INSTANCE (\S+)$", line)
        if found:
            # The bench and the partition come first, with the ports' nets; then one a cell
            instances += 1
            instance = found.group(1).replace("\\", "") if instances > 2 else ""
            continue
        found = re.match(r"^\((\S+) .*\(TC (\d+)\)\)$", line)
        if found:
            name = found.group(1).replace("\\", "")
            name = f"{instance}/{name}" if instance else name
            if name in wanted:
                toggles[name] = int(found.group(2))
    return toggles


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    return digest.hexdigest()


# Report
def signoff_figures(path, run):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == run:
                figures[row["figure"]] = row["value"]
    for name in ("power_mw", "bench_accumulate_start_ns", "bench_accumulate_end_ns", "period_ns"):
        if name not in figures:
            raise PowerError(f"{path} has no {name} of {run}")
    return {name: float(value) for name, value in figures.items() if re.fullmatch(NUMBER, value)}


def signoff_groups(path, power_mw):
    """Groups of the sign-off report, where it is the run that the record holds; else None."""
    if not path or not os.path.exists(path):
        return None, f"{path} not found"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} unreadable ({error})"
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        return None, f"{path} has no figures"
    groups = {}
    for name, key in SIGNOFF_GROUPS.items():
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            return None, f"{path} has no {key}"
        groups[name] = float(value)
    if abs(groups["Total"] - power_mw) > 5e-4:
        return None, f"{path} gives {groups['Total']:.4f} mW, not the record's {power_mw}"
    return groups, None


def prose(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def report(args):
    results = {}
    for entry in args.case:
        label, folder = entry.split("=", 1)
        results[label] = json.loads(read_text(os.path.join(folder, "result.json")))
    releases = []
    for result in results.values():
        if result["release"] not in releases:
            releases.append(result["release"])
    if len(releases) != 2:
        raise PowerError(f"{len(releases)} releases among the cases, expected two")
    by_key = {(result["release"], result["stage"]): result for result in results.values()}
    for release in releases:
        for stage in ("place", "route"):
            if (release, stage) not in by_key:
                raise PowerError(f"no case of release {release} at {stage}")

    signoff = {}
    for entry in args.signoff:
        release, run, report_path = entry.split(",", 2)
        figures = signoff_figures(args.record, run)
        groups, reason = signoff_groups(report_path, figures["power_mw"])
        signoff[release] = (run, figures, groups, reason)
    if set(signoff) != set(releases):
        raise PowerError("every release needs its sign-off run for the calibration")

    stage_titles = {"place": "placed", "route": "routed"}
    old, new = releases
    lines = [".. Generated by make placed-power (flow/placed_power.py); not to be edited.", "",
             "Placed power of hma_chan", "========================", ""]
    lines.append(prose(f"Partition power at the typical corner (1.20 V, 25 C) over the full-load window of the "
                       f"partition's own bench, run workload at {args.period} ns, for release {old} and release "
                       f"{new}, each placed and routed. The activity is a simulation of each stage's own "
                       f"netlist from X, untimed, so glitches are left out. The layout tool writes each "
                       f"stage's netlist and DEF from its database, and the routed stage's extracted "
                       f"parasitics; OpenROAD's timer reports the power from them, as in the sign-off "
                       f"command's power check. All figures are in mW and come from this run of make "
                       f"placed-power."))
    lines.append("")
    header = ["release", "stage", "registers", "combinational", "clock", "macros", "total", "unannotated pins"]
    rows = []
    for release in releases:
        for stage in ("place", "route"):
            result = by_key[(release, stage)]
            groups = result["groups_mw"]
            rows.append([release, stage_titles[stage]] + [f"{groups[name]:.3f}" for name in COLUMNS] +
                        [f"{result['unannotated']} of {result['pins']}"])
    for stage in ("place", "route"):
        before = by_key[(old, stage)]["groups_mw"]
        after = by_key[(new, stage)]["groups_mw"]
        ratios = [f"{after[name] / before[name]:.3f}" if before[name] > 0 else "-" for name in COLUMNS]
        rows.append([f"{new}/{old}", stage_titles[stage]] + ratios + [""])
    lines += table(header, rows)
    lines.append(prose("The placed partition has no clock tree, so its clock is ideal and the clock group holds "
                       "no cells; the registers' clock pins count with the registers. The routed partition is "
                       "timed with propagated clocks and extracted parasitics."))
    lines.append("")

    lines += ["Calibration", "-----------", ""]
    lines.append(prose("The routed figures against the sign-off command's own power figure of the same routed "
                       "netlist (the record's power_mw), from its bench run over the same window and period. "
                       "Both come from OpenROAD's timer; the parasitics here are the layout tool's "
                       "extraction, the sign-off command's are its own."))
    lines.append("")
    header = ["release", "sign-off run", "window (ns)", "sign-off", "routed here", "difference"]
    rows = []
    for release in releases:
        run, figures, groups, reason = signoff[release]
        mine = by_key[(release, "route")]
        total = mine["groups_mw"]["Total"]
        difference = total - figures["power_mw"]
        rows.append([release, run, f"{figures['bench_accumulate_start_ns']} to {figures['bench_accumulate_end_ns']}",
                     f"{figures['power_mw']:.3f}", f"{total:.3f}",
                     f"{difference:+.3f} ({100 * difference / figures['power_mw']:+.1f}%)"])
    lines += table(header, rows)
    header = ["release", "group", "sign-off", "routed here", "difference"]
    rows = []
    missing = []
    for release in releases:
        run, figures, groups, reason = signoff[release]
        if groups is None:
            missing.append(f"{run}: {reason}")
            continue
        mine = by_key[(release, "route")]["groups_mw"]
        for name in COLUMNS:
            difference = mine[name] - groups[name]
            share = f" ({100 * difference / groups[name]:+.1f}%)" if groups[name] > 0 else ""
            rows.append([release, TITLES[name], f"{groups[name]:.3f}", f"{mine[name]:.3f}",
                         f"{difference:+.3f}{share}"])
    if rows:
        lines.append("By group, from the sign-off runs' reports:")
        lines.append("")
        lines += table(header, rows)
    if missing:
        lines.append(prose("Groups of the sign-off runs not read: " + "; ".join(missing) + "."))
        lines.append("")

    lines += ["Cases", "-----", ""]
    header = ["release", "stage", "database", "SHA-256", "window (ns)", "nets unknown (part, all)",
              "drivers without parasitics", "of them switching"]
    rows = []
    for release in releases:
        for stage in ("place", "route"):
            result = by_key[(release, stage)]
            rows.append([release, stage_titles[stage], result["database"], result["database_sha256"][:12],
                         f"{result['window_ns'][0]} to {result['window_ns'][1]}",
                         f"{result['unknown_nets'][0]}, {result['unknown_nets'][1]}",
                         str(result["drivers_without_parasitics"]),
                         " ".join(result["switching_without_parasitics"]) or "none"])
    lines += table(header, rows)
    lines.append(prose("Nets unknown are those that the simulation from X leaves at X for part of the window or "
                       "all of it. Drivers without parasitics are those that the timer's parasitic annotation "
                       "report names; the ones whose net switches in the window are listed. The DEF, and "
                       "for a routed case the SPEF, that the report reads are written from the database "
                       "named."))
    lines.append("")
    lines.append(prose(f"A case fails where more than {args.limit}% of its pins have no activity of their own."))

    os.makedirs(os.path.dirname(args.rst) or ".", exist_ok=True)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("release\tstage\tregisters_mw\tcombinational_mw\tclock_mw\tmacros_mw\ttotal_mw\tpins\t"
                     "unannotated_pins\n")
        for release in releases:
            for stage in ("place", "route"):
                result = by_key[(release, stage)]
                groups = result["groups_mw"]
                handle.write("\t".join([release, stage] + [f"{groups[name]:.6f}" for name in COLUMNS] +
                                       [str(result["pins"]), str(result["unannotated"])]) + "\n")
        for stage in ("place", "route"):
            before = by_key[(old, stage)]["groups_mw"]
            after = by_key[(new, stage)]["groups_mw"]
            handle.write("\t".join([f"{new}/{old}", stage] +
                                   [f"{after[name] / before[name]:.6f}" if before[name] > 0 else "" for name in COLUMNS] +
                                   ["", ""]) + "\n")
    sys.stdout.write("\n".join(lines[5:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="the full-load window that the bench printed")
    command.add_argument("log")
    command.add_argument("out")

    command = commands.add_parser("case", help="the verdict of one case folder")
    command.add_argument("folder")
    command.add_argument("--label", required=True)
    command.add_argument("--release", required=True)
    command.add_argument("--stage", required=True, choices=("place", "route"))
    command.add_argument("--database", required=True)
    command.add_argument("--limit", type=float, required=True, help="largest share of unannotated pins, in %%")

    command = commands.add_parser("report", help="the table of all cases")
    command.add_argument("--case", action="append", required=True, metavar="LABEL=FOLDER")
    command.add_argument("--record", required=True, help="the sign-off record, runs/signoff.csv")
    command.add_argument("--signoff", action="append", required=True, metavar="RELEASE,RUN,REPORT",
                         help="a release's sign-off run in the record and its report.json")
    command.add_argument("--period", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--rst", required=True)
    command.add_argument("--tsv", required=True)

    args = parser.parse_args()
    try:
        {"window": window, "case": check_case, "report": report}[args.command](args)
    except PowerError as error:
        print(f"placed power: {error}")
        print("placed power FAIL")
        return 1
    print("placed power PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Full-load power of two releases side by side, by level, unit and class, from the TSV files of
flow/power_breakdown.py."""

import argparse
import json
import math
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import PASS_THROUGH, PASS_THROUGH_REPEATERS, TITLES  # noqa: E402
from power_ratios import table  # noqa: E402

HEADER = ["run", "unit", "class", "mw"]
PASS_THROUGH_UNITS = (PASS_THROUGH, PASS_THROUGH_REPEATERS)

# The rows are written to 1 nW, so even a few hundred of them stay well inside this
TOLERANCE_MW = 0.001
# Rows smaller than this print as 0.000, so they are left out of the unit tables when small in
# both releases and give no change in percent
SHOWN_MW = 0.0005

# Classes that the power check also reports as a figure of its own
CHECK_FIGURES = {"clock_tree": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational": "combinational_power_mw"}
CELL_FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
FULL_LOAD_RUN = "test=workload"


class CompareError(Exception):
    pass


def title(kind):
    return TITLES.get(kind, kind)


class Release:
    """mW of one release by (level, unit) and class."""

    def __init__(self, name, path, runs):
        self.name = name
        self.path = path
        self.runs = runs
        self.rows = {}
        self.classes = []
        self.read()
        self.check_rows()

    def read(self):
        try:
            with open(self.path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CompareError(f"cannot read {self.path}: {error.strerror}")

        # Lines starting with # say where a committed breakdown came from, and are skipped
        header = False
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header:
                if fields != HEADER:
                    raise CompareError(f"{self.path}:{number}: expected the header '{' '.join(HEADER)}', "
                                       f"found '{line[:80]}'")
                header = True
                continue
            if len(fields) != len(HEADER) or not all(fields) or not re.fullmatch(r"\w+", fields[2]):
                raise CompareError(f"{self.path}:{number}: cannot read '{line[:80]}'")
            run, unit, kind, text = fields
            if run not in self.runs:
                raise CompareError(f"{self.path}:{number}: run {run} is none of {', '.join(self.runs)}")
            try:
                value = float(text)
            except ValueError:
                raise CompareError(f"{self.path}:{number}: '{text}' is not a figure in mW")
            if not math.isfinite(value) or value < 0.0:
                raise CompareError(f"{self.path}:{number}: {text} mW is no power")
            row = self.rows.setdefault((self.runs[run], unit), {})
            if kind in row:
                raise CompareError(f"{self.path}:{number}: {run} {unit} {kind} appears twice")
            row[kind] = value
            if kind not in self.classes:
                self.classes.append(kind)
        if not header:
            raise CompareError(f"{self.path} holds no header '{' '.join(HEADER)}'")

    def check_rows(self):
        for run, level in self.runs.items():
            if not any(key[0] == level for key in self.rows):
                raise CompareError(f"{self.path} holds no rows of the run {run}")
        if ("top", PASS_THROUGH) not in self.rows:
            raise CompareError(f"{self.path}: the top's run has no unit {PASS_THROUGH}, so its pass-through "
                               f"stages cannot be left out")
        for (level, unit), row in self.rows.items():
            missing = [kind for kind in self.classes if kind not in row]
            if missing:
                raise CompareError(f"{self.path}: {level} unit {unit} has no row of {', '.join(missing)}, "
                                   f"so its classes do not add up")

    def units(self, level):
        return {unit: row for (where, unit), row in self.rows.items()
                if where == level and unit not in PASS_THROUGH_UNITS}

    def level_total(self, level):
        return sum(value for (where, unit), row in self.rows.items() if where == level
                   and unit not in PASS_THROUGH_UNITS for value in row.values())

    def pass_through(self):
        return sum(sum(self.rows.get(("top", unit), {}).values()) for unit in PASS_THROUGH_UNITS)

    def class_sums(self, level, without_pass_through=True):
        sums = dict.fromkeys(self.classes, 0.0)
        for (where, unit), row in self.rows.items():
            if where != level or (without_pass_through and unit in PASS_THROUGH_UNITS):
                continue
            for kind, value in row.items():
                sums[kind] += value
        return sums


def full_load_classes(release, count):
    partition = release.class_sums("partition")
    own = release.class_sums("top")
    return {kind: own[kind] + count * partition[kind] for kind in release.classes}


def levels(release, count):
    partition = release.level_total("partition")
    own = release.level_total("top")
    return {"partition": partition, "top": own, "full": own + count * partition}


def check_signoff(release, folder):
    """Each run's classes against the figures of its own power check."""
    for run, level in release.runs.items():
        path = os.path.join(folder, run, "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
        except OSError as error:
            raise CompareError(f"cannot read {path}: {error.strerror}")
        except ValueError as error:
            raise CompareError(f"{path} is not JSON ({error})")
        try:
            power = report["checks"]["power"]
            status = power["status"]
            total = {item["name"]: item["text"] for item in power["items"]}.get("total", "")
            figures = {name: float(power["figures"][name]["value"])
                       for name in list(CHECK_FIGURES.values()) + list(CELL_FIGURES)}
        except (KeyError, TypeError, ValueError) as error:
            raise CompareError(f"{path} gives no power check with its items and figures ({error})")
        if status != "pass":
            raise CompareError(f"{path}: the power check says {status}")
        if f" on the run {FULL_LOAD_RUN}," not in total:
            raise CompareError(f"{path}: the power check is not of the full-load run {FULL_LOAD_RUN} ('{total}')")

        sums = release.class_sums(level, without_pass_through=False)
        pairs = []
        for kind, name in CHECK_FIGURES.items():
            if kind not in sums:
                raise CompareError(f"{release.path} has no class {kind} to hold against {name} of {path}")
            pairs.append((title(kind), sums[kind], figures[name]))
        pairs.append(("total", sum(sums.values()), sum(figures[name] for name in CELL_FIGURES)))
        for label, value, expected in pairs:
            if abs(value - expected) > TOLERANCE_MW:
                raise CompareError(f"release {release.name}, run {run}: {label} is {value:.6f} mW in {release.path} "
                                   f"and {expected:.6f} mW in the power check ({path})")


def read_waivers(entries):
    """LEVEL:UNIT=REASON or class:NAME=REASON, for what only one release holds."""
    waivers = {}
    for entry in entries:
        found = re.fullmatch(r"(partition|top|class):([^=]+)=(.*\S.*)", entry)
        if not found:
            raise CompareError(f"--only-in '{entry}' is not LEVEL:UNIT=REASON or class:NAME=REASON "
                               f"(LEVEL partition or top)")
        waivers[(found.group(1), found.group(2))] = found.group(3).strip()
    return waivers


def match(old, new, waivers):
    """Units and classes of only one release, each of which must be listed with its reason."""
    alone = []
    keys = [(key, old.name if key in old.rows else new.name) for key in set(old.rows) ^ set(new.rows)]
    keys += [(("class", kind), old.name if kind in old.classes else new.name)
             for kind in set(old.classes) ^ set(new.classes)]
    for key, release in sorted(keys):
        if key not in waivers:
            what = "class" if key[0] == "class" else f"{key[0]} unit"
            raise CompareError(f"{what} {key[1]} is only in release {release}, and is not listed with --only-in")
        alone.append((key, release, waivers[key]))
    stale = sorted(set(waivers) - {key for key, _, _ in alone})
    if stale:
        raise CompareError(f"--only-in lists {stale[0][0]}:{stale[0][1]}, which is not in exactly one release")
    return alone


# Report
def mw(value):
    return "-" if value is None else f"{value:.3f}"


def change_row(label, before, after):
    change = (after or 0.0) - (before or 0.0)
    percent = f"{100.0 * change / before:+.1f}" if (before or 0.0) >= SHOWN_MW else "-"
    return [label, mw(before), mw(after), f"{change:+.3f}", percent]


def unit_table(old, new, level, header):
    before = old.units(level)
    after = new.units(level)
    rows = []
    hidden = []
    for unit in sorted(set(before) | set(after)):
        values = [sum(before[unit].values()) if unit in before else None,
                  sum(after[unit].values()) if unit in after else None]
        if all(value is None or value < SHOWN_MW for value in values):
            hidden.append(unit)
            continue
        rows.append((max(value or 0.0 for value in values), unit, values))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines = [change_row(unit, *values) for _, unit, values in rows]
    lines.append(change_row("total", old.level_total(level), new.level_total(level)))
    return table(header, lines), hidden


def paragraph(words):
    return textwrap.fill(words, width=96, break_long_words=False, break_on_hyphens=False) + "\n"


def report(old, new, count, alone, checked, names):
    partition_run, top_run = names
    header = ["", old.name, new.name, "change", "change %"]
    text = [f".. Generated by flow/power_compare.py from {old.path} and {new.path}.\n"]
    heading = f"Full-load power of release {new.name} against release {old.name}"
    text.append(f"{heading}\n{'-' * len(heading)}\n")
    text.append(paragraph(
        f"Full load is the top's own power without the pass-through stages plus {count} times the power of "
        f"one partition measured in place. Each release's figures are flow/power_breakdown.py's split of its "
        f"sign-off power runs {partition_run} (the partition) and {top_run} (the top), release {old.name} from "
        f"{old.path} and release {new.name} from {new.path}. All figures are in mW, and a change is release "
        f"{new.name} less release {old.name}."))

    before = levels(old, count)
    after = levels(new, count)
    rows = [change_row("partition (each)", before["partition"], after["partition"]),
            change_row("top's own", before["top"], after["top"]),
            change_row("full load", before["full"], after["full"])]
    text.append(table(["level"] + header[1:], rows))

    text.append(paragraph("At full load by class:"))
    classes = old.classes + [kind for kind in new.classes if kind not in old.classes]
    before = full_load_classes(old, count)
    after = full_load_classes(new, count)
    rows = [change_row(title(kind), before.get(kind), after.get(kind)) for kind in classes]
    rows.append(change_row("full load", sum(before.values()), sum(after.values())))
    text.append(table(["class"] + header[1:], rows))

    hidden = []
    for level, words in (("partition", f"One partition ({partition_run}) by unit:"),
                         ("top", f"The top's own logic ({top_run}) by unit, without the pass-through stages:")):
        text.append(paragraph(words))
        lines, small = unit_table(old, new, level, ["unit"] + header[1:])
        text.append(lines)
        hidden += [f"{unit} ({level})" for unit in small]

    notes = [f"The pass-through stages ({PASS_THROUGH} and the repeaters that serve only them) draw "
             f"{old.pass_through():.3f} mW in release {old.name} and {new.pass_through():.3f} mW in release "
             f"{new.name}, and are left out."]
    if hidden:
        notes.append(f"Units under {SHOWN_MW} mW in both releases are counted in the totals but not shown: "
                     f"{', '.join(hidden)}.")
    text.append(paragraph(" ".join(notes)))

    if alone:
        text.append(paragraph("These units and classes are only in one release, and count as zero in the other:"))
        rows = [[key[0], key[1], release, reason] for key, release, reason in alone]
        text.append(table(["level", "unit or class", "only in", "reason"], rows))

    for release, folder in checked:
        if folder:
            text.append(paragraph(
                f"Release {release.name}'s runs add up to the figures of their own power checks in {folder} "
                f"within {TOLERANCE_MW} mW, for the clock tree, the registers, the combinational cells and "
                f"all classes together."))
        else:
            text.append(paragraph(
                f"Release {release.name}'s runs are not held against their power checks here, since no "
                f"sign-off folder of them was given."))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="breakdown TSV of the earlier release (run, unit, class, mw)")
    parser.add_argument("new", help="breakdown TSV of the later release")
    parser.add_argument("--releases", nargs=2, default=["2.0", "2.1"], metavar=("OLD", "NEW"),
                        help="names of the two releases (default 2.0 2.1)")
    parser.add_argument("--partition-run", default="hma_chan-workload",
                        help="run of the partition's full load in place (default hma_chan-workload)")
    parser.add_argument("--top-run", default="hma_top", help="run of the top's full load (default hma_top)")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances in the top (default 4)")
    parser.add_argument("--old-signoff", help="sign-off folder of the earlier release's runs, to hold its "
                                              "breakdown against their power checks")
    parser.add_argument("--new-signoff", help="the same for the later release")
    parser.add_argument("--only-in", action="append", default=[], metavar="LEVEL:UNIT=REASON",
                        help="a unit (LEVEL partition or top) or class:NAME that only one release holds, "
                             "with the reason; may be repeated")
    parser.add_argument("--out", help="write the section here rather than to the standard output")
    args = parser.parse_args()

    # A failed comparison leaves no section behind from an earlier one
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    try:
        if args.partitions < 1:
            raise CompareError(f"--partitions {args.partitions} is no count of partitions")
        if args.partition_run == args.top_run:
            raise CompareError("the partition's run and the top's run have the same name")
        runs = {args.partition_run: "partition", args.top_run: "top"}
        waivers = read_waivers(args.only_in)
        old = Release(args.releases[0], args.old, runs)
        new = Release(args.releases[1], args.new, runs)
        checked = [(old, args.old_signoff), (new, args.new_signoff)]
        for release, folder in checked:
            if folder:
                check_signoff(release, folder)
        alone = match(old, new, waivers)
        section = report(old, new, args.partitions, alone, checked, (args.partition_run, args.top_run))
    except CompareError as error:
        print(f"power compare: {error}")
        print("power compare FAIL")
        return 1

    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(section)
    else:
        sys.stdout.write(section)
    _, before, after, change, percent = change_row("", levels(old, args.partitions)["full"],
                                                   levels(new, args.partitions)["full"])
    print(f"power compare PASS: full load {before} mW in release {old.name}, {after} mW in release {new.name} "
          f"({change} mW, {percent}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Operation counts of every accumulate bank on the full-load run, one release against another."""

import argparse
import json
import os
import re
import sys

FIELDS = ("start_ns", "end_ns", "edges", "operations", "clears", "reads", "forwarded_1", "forwarded_2",
          "writes", "sweep_writes", "skipped", "repeats", "a_men_toggles", "b_men_toggles", "runs")
BANK_LINE = re.compile(r"^BANK hma_tb\.dut\.(\S+)\.u_counts (run|window) (.*)$")
LONGEST_BIN = 32
SCOPES = ("window", "run")


class CountsError(Exception):
    pass


def design_files(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = list(design["files"]) + list(design["bench"]["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CountsError(f"cannot read the files of {path} ({error})")
    if not files:
        raise CountsError(f"{path} names no files")
    return files


def read_log(path):
    """Counts of each bank and scope, with the testbench's window."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CountsError(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines:
        raise CountsError(f"{path}: the testbench did not end with BENCH PASS")
    figures = {}
    for line in lines:
        found = re.match(r"^FIGURE (accumulate_start_ns|accumulate_end_ns) ([\d.]+)$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    if set(figures) != {"accumulate_start_ns", "accumulate_end_ns"}:
        raise CountsError(f"{path}: no FIGURE accumulate_start_ns and accumulate_end_ns")

    counts = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("BANK "):
            continue
        found = BANK_LINE.match(line)
        if not found:
            raise CountsError(f"{path}:{number}: cannot read '{line[:100]}'")
        bank, scope, rest = found.groups()
        values = {}
        for item in rest.split():
            key, _, value = item.partition("=")
            values[key] = value
        if set(values) != set(FIELDS) | {"run_lengths"}:
            raise CountsError(f"{path}:{number}: fields {sorted(values)} are not those of the monitor")
        try:
            row = {key: float(values[key]) for key in FIELDS}
            lengths = [int(value) for value in values["run_lengths"].split(",")]
        except ValueError:
            raise CountsError(f"{path}:{number}: a count is not a number")
        if len(lengths) != LONGEST_BIN:
            raise CountsError(f"{path}:{number}: {len(lengths)} run lengths, expected {LONGEST_BIN}")
        if sum(lengths) != row["runs"]:
            raise CountsError(f"{path}:{number}: the run lengths add up to {sum(lengths)}, not runs={row['runs']:.0f}")
        row["run_lengths"] = lengths
        if (bank, scope) in counts:
            raise CountsError(f"{path}:{number}: bank {bank} {scope} appears twice")
        counts[(bank, scope)] = row
    banks = sorted({bank for bank, _ in counts})
    if not banks:
        raise CountsError(f"{path} holds no BANK lines: was tb/hma_bank_counts.sv bound in?")
    for bank in banks:
        for scope in SCOPES:
            if (bank, scope) not in counts:
                raise CountsError(f"{path}: bank {bank} gives no {scope} counts")
        window = counts[(bank, "window")]
        if (round(window["start_ns"], 1), round(window["end_ns"], 1)) != \
                (figures["accumulate_start_ns"], figures["accumulate_end_ns"]):
            raise CountsError(f"{path}: bank {bank} counts {window['start_ns']} to {window['end_ns']} ns, the testbench's "
                              f"window is {figures['accumulate_start_ns']} to {figures['accumulate_end_ns']} ns")
    return figures, banks, counts


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def coalesced_writes(lengths, limit):
    """Writes of runs on one word when up to limit writes in a row are skipped, for the runs
    shorter than the last bin, and the number of runs in the last bin."""
    writes = sum(count * -(-length // (limit + 1)) for length, count in enumerate(lengths[:-1], 1))
    return writes, lengths[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="print the RTL and testbench files of a design description")
    files.add_argument("design")
    tables = commands.add_parser("table", help="tabulate the BANK lines of two testbench logs, NAME=LOG each")
    tables.add_argument("logs", nargs=2, metavar="NAME=LOG")
    tables.add_argument("--tsv")
    tables.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.command == "files":
            print(" ".join(design_files(args.design)))
            return 0

        releases = []
        for entry in args.logs:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise CountsError(f"'{entry}' is not NAME=LOG")
            releases.append((name, path) + read_log(path))
        (before, _, figures_before, banks, counts_before), (after, _, figures_after, banks_after, counts_after) = releases
        if banks != banks_after:
            raise CountsError(f"the runs have other banks: {before} {len(banks)}, {after} {len(banks_after)}")
        if figures_before != figures_after:
            raise CountsError(f"the windows differ: {before} {figures_before}, {after} {figures_after}")

        # The change leaves the operations, reads and forwarding alone, so they must agree
        failures = []
        for bank in banks:
            for scope in SCOPES:
                first, second = counts_before[(bank, scope)], counts_after[(bank, scope)]
                for field in ("operations", "clears", "reads", "forwarded_1", "forwarded_2", "repeats", "runs"):
                    if first[field] != second[field]:
                        failures.append(f"{bank} {scope}: {field} {first[field]:.0f} ({before}) against "
                                        f"{second[field]:.0f} ({after})")
                if first["run_lengths"] != second["run_lengths"]:
                    failures.append(f"{bank} {scope}: the run lengths differ")
                if first["writes"] != second["writes"] + second["skipped"] - first["skipped"]:
                    failures.append(f"{bank} {scope}: writes {first['writes']:.0f} ({before}) are not "
                                    f"{second['writes']:.0f} + {second['skipped']:.0f} skipped ({after})")
        if failures:
            raise CountsError("; ".join(failures[:5]) + (f" and {len(failures) - 5} more" if len(failures) > 5 else ""))
    except CountsError as error:
        print(f"bank counts: {error}")
        print("bank counts FAIL")
        return 1

    text = [f"Bank operation counts, release {before} against {after}",
            "=" * len(f"Bank operation counts, release {before} against {after}"), ""]
    text.append(f"Testbench run test=workload, power window {figures_before['accumulate_start_ns']} to "
                f"{figures_before['accumulate_end_ns']} ns (FIGURE accumulate_start_ns and accumulate_end_ns). "
                f"Reads are port A enables, writes port B enables (the clear sweep's included), forwarded "
                f"operations are those whose read was not issued because the sum of the operation one (1) or two "
                f"(2) ahead was used, and a repeat takes the previous operation's address.")
    text.append("")
    for scope in SCOPES:
        title = "Power window" if scope == "window" else "Whole run"
        text += [title, "-" * len(title), ""]
        rows = []
        for bank in banks:
            first, second = counts_before[(bank, scope)], counts_after[(bank, scope)]
            rows.append([bank, f"{first['edges']:.0f}", f"{first['operations']:.0f}", f"{first['clears']:.0f}",
                         f"{first['reads']:.0f}", f"{first['forwarded_1']:.0f}", f"{first['forwarded_2']:.0f}",
                         f"{first['repeats']:.0f}", f"{first['writes']:.0f}", f"{second['writes']:.0f}",
                         f"{second['skipped']:.0f}", f"{second['writes'] / first['writes']:.4f}"])
        text.append(table(["bank", "edges", "operations", "clears", "reads", "forwarded 1", "forwarded 2",
                           "repeats", f"writes {before}", f"writes {after}", f"skipped {after}", "writes ratio"],
                          rows))
        lengths = [sum(counts_before[(bank, scope)]["run_lengths"][index] for bank in banks)
                   for index in range(LONGEST_BIN)]
        runs = sum(lengths)
        operations = sum(counts_before[(bank, scope)]["operations"] for bank in banks)
        short, long_runs = coalesced_writes(lengths, 5)
        text.append(f"Runs on one word in consecutive cycles, all {len(banks)} banks: {runs} runs of "
                    f"{operations:.0f} operations, {operations / runs:.2f} operations a run. Runs of 1 to "
                    f"{LONGEST_BIN - 1} operations would take {short} writes with five skipped in a row, "
                    f"and {long_runs} runs are {LONGEST_BIN} operations or longer.")
        text.append("")
        rows = [[str(length) if length < LONGEST_BIN else f"{LONGEST_BIN}+", str(count)]
                for length, count in enumerate(lengths, 1) if count]
        text.append(table(["run length", "runs"], rows))
    output = "\n".join(text)
    sys.stdout.write(output)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(output)
    if args.tsv:
        os.makedirs(os.path.dirname(args.tsv) or ".", exist_ok=True)
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(("bank", "release", "scope") + FIELDS + ("run_lengths",)) + "\n")
            for name, counts in ((before, counts_before), (after, counts_after)):
                for (bank, scope), row in sorted(counts.items()):
                    handle.write("\t".join([bank, name, scope] + [f"{row[field]:.1f}" if field.endswith("_ns")
                                                                  else f"{row[field]:.0f}" for field in FIELDS] +
                                           [",".join(str(count) for count in row["run_lengths"])]) + "\n")
    print("bank counts PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

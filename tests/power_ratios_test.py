#!/usr/bin/env python3
"""The power ratio script on tiny made-up reports: it must pass good ones and refuse bad ones."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "power_ratios.py")
RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hma_top.sv")

# Instance, then power in mW for workload, two_channel and idle. The pass-through takes the same
# power in every run, so the ratios pass only when it is left out (idle 7/70, two-channel 35/70).
GOOD = [
    ("u_readout.state_reg", 10.0, 5.0, 1.0),
    ("u_coverage.g_bank[0].u_bank.u_ram.u_macro", 20.0, 10.0, 2.0),
    ("u_chan0", 40.0, 20.0, 4.0),
    ("u_passthrough.north_stage[0]$_DFF_PP0_", 30.0, 30.0, 30.0),
]


def write(folder, run, rows, header="instance\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw", column=None):
    path = os.path.join(folder, run, "power")
    os.makedirs(path, exist_ok=True)
    index = {"workload": 1, "two_channel": 2, "idle": 3}[run]
    with open(os.path.join(path, "instances.tsv"), "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            value = row[index] if column is None else column(row, index)
            handle.write(f"{row[0]}\t0\t0\t0\t{value}\n")
    return os.path.join(folder, run)


def run(folder, **paths):
    arguments = [sys.executable, SCRIPT, "--rtl", RTL]
    for run_name in ("workload", "two_channel", "idle"):
        arguments += [f"--{run_name.replace('_', '-')}", paths.get(run_name, os.path.join(folder, run_name))]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def case(name, rows=GOOD, expect=0, words="", **options):
    with tempfile.TemporaryDirectory() as folder:
        for run_name in ("workload", "two_channel", "idle"):
            write(folder, run_name, rows if run_name != options.get("odd_run") else options["odd_rows"],
                  **options.get("write", {}))
        if options.get("remove"):
            os.remove(os.path.join(folder, options["remove"], "power", "instances.tsv"))
        code, text = run(folder)
    good = code == expect and words in text
    print(f"power-ratios-test: {name}: exit {code}, {'as expected' if good else 'WRONG'}")
    if not good:
        print(text)
    return good


def main():
    results = [
        case("good reports pass with the pass-through left out", words="idle / workload = 10.0%"),
        case("idle at 20% fails", expect=1, words="idle / workload = 20.0%",
             rows=[row if not row[0].startswith("u_readout") else (row[0], 10.0, 5.0, 8.0) for row in GOOD]),
        case("a missing report", expect=2, remove="idle", words="cannot read"),
        case("a power that is not a number", expect=2, words="is not a number",
             write={"column": lambda row, index: "n/a" if row[0] == "u_chan0" else row[index]}),
        case("a header without a total column", expect=2, words="no single instance column",
             write={"header": "instance\tinternal_mw\tswitching_mw\tleakage_mw\tpeak_mw"}),
        case("no pass-through instance", expect=2, words="no instance name contains u_passthrough",
             rows=[row for row in GOOD if "passthrough" not in row[0]]),
        case("reports of different netlists", expect=2, words="other instances",
             odd_run="idle", odd_rows=GOOD[1:]),
    ]
    print(f"power-ratios-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

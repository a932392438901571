#!/usr/bin/env python3
"""The bank count table on made-up testbench logs: it must read good ones and refuse bad ones."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "bank_counts.py")

LENGTHS = ",".join(["2", "0", "0", "0", "0", "0", "0", "0", "0", "0", "0", "1"] + ["0"] * 20)


def bank_line(scope, writes, skipped, reads=3, start=100.0, end=200.0):
    return (f"BANK hma_tb.dut.u_chan0.g_bank[0].u_bank.u_counts {scope} start_ns={start} end_ns={end} edges=20 "
            f"operations=14 clears=0 reads={reads} forwarded_1=11 forwarded_2=0 writes={writes} sweep_writes=0 "
            f"skipped={skipped} repeats=11 a_men_toggles=6 b_men_toggles=2 runs=3 run_lengths={LENGTHS}")


def log(writes, skipped, **change):
    lines = ["FIGURE accumulate_start_ns 100.0", "FIGURE accumulate_end_ns 200.0", "BENCH PASS",
             bank_line("run", writes, skipped), bank_line("window", writes, skipped)]
    for old, new in change.get("replace", []):
        lines = [line.replace(old, new, 1) for line in lines]
    return "\n".join(lines) + "\n"


def case(name, expect, words, before, after):
    with tempfile.TemporaryDirectory() as root:
        paths = []
        for label, text in (("2.0", before), ("2.1", after)):
            path = os.path.join(root, f"counts-{label}.log")
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(f"{label}={path}")
        result = subprocess.run([sys.executable, SCRIPT, "table"] + paths + ["--tsv", os.path.join(root, "out.tsv")],
                                capture_output=True, text=True)
    text = result.stdout + result.stderr
    good = result.returncode == expect and all(word in text for word in words)
    reason = [line for line in text.splitlines() if line.startswith("bank counts: ")]
    print(f"bank-counts-test: {name}: exit {result.returncode}, {'as expected' if good else 'WRONG'}"
          + (f" ({reason[0][len('bank counts: '):]})" if reason else ""))
    if not good:
        print(text)
    return good


def main():
    results = [
        case("good logs", 0, ["u_chan0.g_bank[0].u_bank  20     14          0       3      11           0            11       14          "
                              "3           11           0.2143", "bank counts PASS"],
             log(14, 0), log(3, 11)),
        case("no BENCH PASS", 1, ["did not end with BENCH PASS"], log(14, 0), log(3, 11, replace=[("BENCH PASS", "BENCH FAIL")])),
        case("window other than the testbench's", 1, ["the testbench's window is"],
             log(14, 0), log(3, 11, replace=[("window start_ns=100.0", "window start_ns=108.7")])),
        case("unparsed BANK line", 1, ["cannot read"], log(14, 0, replace=[(" window ", " windows ")]), log(3, 11)),
        case("reads differ between releases", 1, ["reads 3 (2.0) against 4 (2.1)"],
             log(14, 0), log(3, 11, replace=[("reads=3", "reads=4")])),
        case("skipped writes that do not account for the fall", 1, ["are not 3 + 10 skipped"],
             log(14, 0), log(3, 10)),
        case("no BANK lines", 1, ["holds no BANK lines"], log(14, 0), "FIGURE accumulate_start_ns 100.0\n"
             "FIGURE accumulate_end_ns 200.0\nBENCH PASS\n"),
    ]
    print(f"bank-counts-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

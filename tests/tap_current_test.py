#!/usr/bin/env python3
"""The tap current script on made-up grids: it must pass a consistent one and refuse the rest."""

import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "tap_current.py")

CONFIG = """[power]
sources.VDD = [["TopMetal2", 0.0, 0.0], ["TopMetal2", 100.0, 0.0]]
"""

# Each tap feeds the strap on both sides and a via below it
GOOD = [
    ("TopMetal2", 0.0, 0.0, "TopMetal2", 4.0, 0.0, 0.0),
    ("TopMetal2", 4.0, 0.0, "TopMetal2", 30.0, 0.0, 0.6e-3),
    ("TopMetal2", 0.0, 0.0, "TopMetal1", 0.0, 0.0, 0.4e-3),
    ("TopMetal2", 100.0, 0.0, "TopMetal2", 70.0, 0.0, 1.2e-3),
    ("TopMetal2", 100.0, 0.0, "TopMetal2", 130.0, 0.0, 0.8e-3),
    ("TopMetal2", 30.0, 0.0, "TopMetal2", 70.0, 0.0, 0.1e-3),
]


def case(title, expect, words, segments=GOOD, power_mw=3.6, ir_status="pass", write_csv=True, log_volts="1.20e+00"):
    with tempfile.TemporaryDirectory() as folder:
        config = os.path.join(folder, "top.toml")
        with open(config, "w") as handle:
            handle.write(CONFIG)
        run = os.path.join(folder, "run")
        os.makedirs(os.path.join(run, "ir"))
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump({"checks": {"power": {"figures": {"power_mw": {"value": power_mw}}},
                                  "ir": {"status": ir_status}}}, handle)
        with open(os.path.join(run, "ir", "VDD.log"), "w") as handle:
            handle.write(f"Net              : VDD\nSupply voltage   : {log_volts} V\n")
        if write_csv:
            with open(os.path.join(run, "ir", "VDD.current.csv"), "w") as handle:
                handle.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                             "Node1 Y location,Current\n")
                for segment in segments:
                    handle.write(",".join(str(value) for value in segment) + "\n")
        result = subprocess.run([sys.executable, SCRIPT, config, run, "--nets", "VDD"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    good = result.returncode == expect and words in text
    print(f"tap-current-test: {title}: exit {result.returncode}, {'as expected' if good else 'WRONG'}")
    if not good:
        print(text)
    return good


def main():
    results = [
        case("a grid whose taps carry the rail's current passes", 0, "2 taps carry 3.0 mA"),
        case("taps that carry less than the rail draws fail", 1, "the rail draws 4.2 mA", power_mw=5.0),
        case("a segment that leaves one box and not the next fails", 1, "for boxes of",
             segments=GOOD + [("TopMetal2", 100.0, 0.0, "TopMetal2", 100.0, 12.0, 0.5e-3)], power_mw=4.2),
        case("a failed ir check fails", 1, "says fail", ir_status="fail"),
        case("a missing segment file fails", 2, "tap current FAIL", write_csv=False),
        case("a log without a supply voltage fails", 2, "supply voltage", log_volts="none"),
        case("an unreadable segment line fails", 2, "cannot read line",
             segments=GOOD + [("TopMetal2", "x", 0.0, "TopMetal1", 0.0, 0.0, 1e-3)]),
    ]
    print(f"tap-current-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

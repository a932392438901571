#!/usr/bin/env python3
"""The macro power check on made-up configurations and reports: it must pass a true copy and refuse the rest."""

import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "power_macro.py")

CONFIG = """[vars]
build = "build"

[power]
macro_mw.hma_chan = {value}
workload = "test=workload"
"""


def report(power_mw=45.6673, name="hma_chan", not_run=(), figure=True, status="pass"):
    power = {"status": status, "items": [{"name": "total", "status": "pass",
                                          "text": f"{power_mw:.4g} mW on the run test=workload"}],
             "figures": {"power_mw": {"value": power_mw}} if figure else {}}
    return {"name": name, "verdict": "PASS", "not_run": list(not_run), "checks": {"power": power}}


def case(title, expect, words, value="45.67", contents=None, write_report=True):
    with tempfile.TemporaryDirectory() as folder:
        config = os.path.join(folder, "hma_top.toml")
        with open(config, "w") as handle:
            handle.write(CONFIG.format(value=value) if value is not None else "[power]\n")
        path = os.path.join(folder, "report.json")
        if write_report:
            with open(path, "w") as handle:
                json.dump(contents if contents is not None else report(), handle)
        result = subprocess.run([sys.executable, SCRIPT, config, "hma_chan", path], capture_output=True, text=True)
    text = result.stdout + result.stderr
    good = result.returncode == expect and words in text
    print(f"power-macro-test: {title}: exit {result.returncode}, {'as expected' if good else 'WRONG'}")
    if not good:
        print(text)
    return good


def main():
    results = [
        case("the figure rounded to 0.01 mW passes", 0, "difference +0.0027 mW (at most 0.005 mW) PASS"),
        case("a copy 0.01 mW low fails", 1, "set macro_mw.hma_chan = 45.67", value="45.66"),
        case("an older run's figure fails", 1, "FAIL", contents=report(power_mw=44.9)),
        case("a copy that is not a number", 2, "is not a number", value='"$chan_mw"'),
        case("no macro_mw entry", 2, "cannot read macro_mw.hma_chan", value=None),
        case("a missing report", 2, "gives no power_mw", write_report=False),
        case("a report without the power figure", 2, "gives no power_mw", contents=report(figure=False)),
        case("a power-only run passes", 0, "PASS", contents=report(not_run=["drc", "ir"])),
        case("a run whose power check failed", 2, "says fail, not pass", contents=report(status="fail")),
        case("another design's report", 2, "not of hma_chan", contents=report(name="hma_top")),
    ]
    print(f"power-macro-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The top's fixed power figure for a hardened partition against the partition's full-load power run in place."""

import argparse
import json
import sys
import tomllib

# macro_mw is written to 0.01 mW, so it must be the run's power_mw rounded to that step
TOLERANCE_MW = 0.005


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("macro", help="the partition's name under [power] macro_mw")
    parser.add_argument("report", help="report.json of the partition's full-load power run")
    parser.add_argument("--run", help="the name of the partition's configuration, if not the partition's")
    args = parser.parse_args()
    expected = args.run or args.macro

    try:
        with open(args.config, "rb") as handle:
            copied = tomllib.load(handle)["power"]["macro_mw"][args.macro]
        if isinstance(copied, bool) or not isinstance(copied, (int, float)):
            raise ValueError(f"macro_mw.{args.macro} = {copied!r} is not a number")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"macro power FAIL: cannot read macro_mw.{args.macro} of {args.config}: {error}")
        return 2

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        name = report["name"]
        power = report["checks"]["power"]
        measured = float(power["figures"]["power_mw"]["value"])
        run = next(item["text"] for item in power["items"] if item["name"] == "total")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"macro power FAIL: {args.report} gives no power_mw of a power check: {error!r}")
        return 2
    if name != expected:
        print(f"macro power FAIL: {args.report} is the run of {name}, not of {expected}")
        return 2
    if power.get("status") != "pass":
        print(f"macro power FAIL: the power check of {args.report} says {power.get('status')}, not pass")
        return 2

    difference = copied - measured
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW + 1e-9 else "FAIL"
    print(f"macro power: macro_mw.{args.macro} = {copied} mW in {args.config}, power_mw = {measured:.4f} mW "
          f"({run}, power check {power.get('status')}) in {args.report}, difference {difference:+.4f} mW "
          f"(at most {TOLERANCE_MW} mW) {verdict}")
    if verdict == "FAIL":
        print(f"macro power FAIL: set macro_mw.{args.macro} = {measured:.2f} in {args.config}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

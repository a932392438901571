#!/usr/bin/env python3
"""The floorplan check must fail when the design does not meet what it is told to expect."""
import subprocess
import sys

CHECK = ["openroad", "-python", "-no_splash", "-no_init", "-exit", "flow/check_floorplan.py"]


def run(def_path, *options):
    result = subprocess.run(CHECK + [def_path, "flow/hma_chan.tcl", *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    def_path = sys.argv[1]
    failures = []

    # Pins are expected on the west edge, where there are none
    code, text = run(def_path, "--side", "west")
    if code != 1 or "FAIL pin side" not in text:
        failures.append(f"wrong side passed (exit {code})")

    # Three chains are expected where four are stitched
    code, text = run(def_path, "--chains", "3")
    if code != 1 or "FAIL scan chain count" not in text:
        failures.append(f"wrong chain count passed (exit {code})")

    for failure in failures:
        print(f"FAIL {failure}")
    print("negative tests of the floorplan check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


main()

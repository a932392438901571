#!/usr/bin/env python3
"""The removed cells of the ECO's patch against the [frozen] except list of its configuration.

With --print, writes the except list for the configuration instead.
"""
import json
import sys
import tomllib


def main(arguments):
    printing = "--print" in arguments
    arguments = [word for word in arguments if word != "--print"]
    summary_path, config_path = arguments
    with open(summary_path) as handle:
        removed = sorted(json.load(handle)["cells_removed"])
    if printing:
        print("except = [")
        for index in range(0, len(removed), 6):
            print("  " + ", ".join(f'"{name}"' for name in removed[index:index + 6]) + ",")
        print("]")
        return 0
    with open(config_path, "rb") as handle:
        listed = sorted(tomllib.load(handle).get("frozen", {}).get("except", []))
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    if missing or extra:
        print(f"eco except FAIL: {len(missing)} removed cells not listed {missing[:5]}, "
              f"{len(extra)} listed cells not removed {extra[:5]}")
        return 1
    print(f"eco except PASS: the {len(removed)} removed cells are listed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

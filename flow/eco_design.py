#!/usr/bin/env python3
"""Design description of the patched copy, with its RTL, testbench and model under the copy."""
import json
import sys


def main(source, copy, output):
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    with open(output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])

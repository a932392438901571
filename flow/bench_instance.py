#!/usr/bin/env python3
"""Copy of a design description whose bench measures another instance of the partition."""

import argparse
import json
import os
import re
import sys


def partition_instances(rtl, module):
    with open(rtl) as handle:
        text = handle.read()
    return re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the partition's design description")
    parser.add_argument("instance", help="the bench instance to measure, as dut.NAME")
    parser.add_argument("output")
    parser.add_argument("--rtl", default="rtl/hma_top.sv", help="the top's RTL, which holds the partition instances")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design.get("bench") or {}
        if "instance" not in bench:
            raise ValueError(f"{args.design} gives no bench instance")
        names = partition_instances(args.rtl, design["top"])
    except (OSError, ValueError, KeyError) as error:
        print(f"bench instance FAIL: {error}")
        return 2

    path, _, name = args.instance.rpartition(".")
    if path != bench["instance"].rpartition(".")[0] or name not in names:
        print(f"bench instance FAIL: {args.instance} is not a {design['top']} instance of {args.rtl} "
              f"({', '.join(names) or 'none found'}) under the bench's {bench['instance'].rpartition('.')[0]}")
        return 2

    bench["instance"] = args.instance
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    os.replace(args.output + ".new", args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Copy of a design description whose bench is another testbench of the same top, for the
memory test's power runs.

    test_design.py DESIGN OUT --bench-top NAME --bench-file FILE [--bench-file FILE ...] --plusargs ARGS

The bench's files are the given ones, after the files that the description's bench reads ahead
of its testbench (tie cells, and in an in-place description the top's RTL), and its single run
is ARGS. Everything else, the bench instance of an in-place description included, is kept.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--bench-file", action="append", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench:
        print(f"test design FAIL: {args.design} has no bench")
        return 2
    kept = [path for path in bench["files"] if not path.startswith("tb/") and "/tb/" not in path]
    bench["top"] = args.bench_top
    bench["files"] = kept + args.bench_file
    bench["plusargs"] = [args.plusargs]
    missing = [path for path in bench["files"] if not os.path.exists(path)]
    if missing:
        print(f"test design FAIL: missing {' '.join(missing)}")
        return 2
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"test design {args.out}: bench {args.bench_top}, run {args.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

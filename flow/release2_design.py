#!/usr/bin/env python3
"""Design description of release 2.0, the 115 MHz speed grade, or of a later release on it,
from a description of release 1.0 or 1.2.

    release2_design.py BASE OUT --copy DIR [--sdc FILE ...] [--rtl FOLDER ...] [--add-before NAME=FILE ...]

RTL files come from the first --rtl folder (rtl/release-2.0/ if none is given) that holds a file
of the same name, and from rtl/ otherwise. A file that a later release adds to its RTL, one of
its own or one that only the bench read before, goes in with --add-before ahead of every RTL or
bench file called NAME, and once in the RTL it leaves the bench. Testbench, cases and model come
from DIR, the patched copy of release 1.2's with release 2.0's patches applied. The clocks get
release 2.0's periods and targets; the sign-off command gives each bench run the first clock's
period as +period_ns. Every path that the result names must exist.
"""
import argparse
import json
import os
import sys

RELEASE_RTL = ["rtl/release-2.0"]
# Release 1.0's period of each clock, and release 2.0's
PERIODS = {"core_clk": (9.7087, 8.6956), "lite_clk": (19.4175, 17.3912), "pt_clk": (8.0, 8.0)}


def rtl_path(path):
    name = os.path.basename(path)
    for folder in RELEASE_RTL:
        if os.path.exists(os.path.join(folder, name)):
            return f"{folder}/{name}"
    return f"rtl/{name}"


def copy_path(copy, path):
    if path.startswith("rtl/"):
        return rtl_path(path)
    for folder in ("tb/", "tests/", "model/"):
        if path.startswith(folder):
            return f"{copy}/{path}"
    raise SystemExit(f"release2_design FAIL: no rule for the path {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--copy", required=True)
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--bench-first", action="append", default=[],
                        help="a file that the bench reads ahead of its own, such as cell models")
    parser.add_argument("--rtl", action="append", default=[],
                        help="a folder of whole RTL files that replace their namesakes, first found wins")
    parser.add_argument("--add-before", action="append", default=[], metavar="NAME=FILE",
                        help="a file that a release adds, read ahead of the file called NAME")
    args = parser.parse_args()
    if args.rtl:
        RELEASE_RTL[:] = args.rtl

    with open(args.base) as handle:
        design = json.load(handle)
    # Release 1.2's copy names its files under the copy; take them back to their own names
    strip = lambda path: path[len(args.copy) + 1:] if path.startswith(args.copy + "/") else path
    design["files"] = [rtl_path(strip(path)) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = args.bench_first + [copy_path(args.copy, strip(path)) for path in bench["files"]]
    bench["data"] = [copy_path(args.copy, strip(path)) for path in bench["data"]]
    design["model"] = copy_path(args.copy, strip(design["model"]))

    # Files that the release adds
    for entry in args.add_before:
        anchor, _, path = entry.partition("=")
        if not anchor or not path:
            raise SystemExit(f"release2_design FAIL: --add-before {entry} is not NAME=FILE")
        added = os.path.basename(path)
        found = 0
        for files in (design["files"], bench["files"]):
            places = [index for index, name in enumerate(files) if os.path.basename(name) == anchor]
            if places and any(os.path.basename(name) == added for name in files):
                raise SystemExit(f"release2_design FAIL: {added} is named already")
            for index in reversed(places):
                files.insert(index, path)
            found += len(places)
        if not found:
            raise SystemExit(f"release2_design FAIL: no file {anchor} to add {path} before")
        # A bench file that the RTL now holds is read once, as RTL
        if path in design["files"]:
            bench["files"] = [name for name in bench["files"] if os.path.basename(name) != added]

    for clock in design["clocks"]:
        old, new = PERIODS[clock["port"]]
        if abs(clock["period_ns"] - old) > 1e-6:
            raise SystemExit(f"release2_design FAIL: {clock['port']} has period {clock['period_ns']}, not {old}")
        clock["period_ns"] = new
        clock["target_ns"] = new
    # The sign-off command adds +period_ns with the first clock's period to every bench run
    if any("+period_ns=" in arg for arg in bench["plusargs"]):
        raise SystemExit("release2_design FAIL: the base sets +period_ns itself")
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]] + args.sdc
               if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"release2_design FAIL: missing {' '.join(missing)}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    own = sum(any(path.startswith(folder + "/") for folder in RELEASE_RTL) for path in design["files"])
    print(f"description {args.out}: {len(design['files'])} RTL files, {own} from {' '.join(RELEASE_RTL)}")


if __name__ == "__main__":
    sys.exit(main())

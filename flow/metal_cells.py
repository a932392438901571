#!/usr/bin/env python3
"""Cells of a metal-only change against its start: none added, removed, resized or moved.

Compares the COMPONENTS sections of two DEFs, fill and taps included, by name, cell, status,
location and orientation.
"""
import argparse
import re
import sys


def components(path):
    text = open(path).read()
    begin = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", begin)
    if begin < 0 or end < 0:
        sys.exit(f"metal cells FAIL: no COMPONENTS section in {path}")
    cells = {}
    for entry in re.findall(r"^\s*- (.*?);", text[begin:end], re.M | re.S):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
        if len(words) < 2 or not place:
            sys.exit(f"metal cells FAIL: unparsed component in {path}: {entry[:80]}")
        cells[words[0]] = (words[1], place.groups())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][1] != final[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"metal cells: {label} {name}")
    print(f"metal cells: {len(final)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved")
    if added or removed or resized or moved:
        print("metal cells FAIL")
        return 1
    print(f"metal cells PASS: every cell of {arguments.start} as it was")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Drop-in check of a new layout against a released one, from their DEFs.

    dropin_check.py RELEASED.def NEW.def [--instances PATTERN ...] [--taps RELEASED.toml NEW.toml]

Passes when the die areas are equal, every pin of either layout is in the other with the
same direction, layers, shapes and placement, listed in the same order, every named instance
sits in both at the same place and orientation, and, with --taps, the supply taps are equal.
"""
import argparse
import fnmatch
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise SystemExit(f"dropin FAIL: no DIEAREA in {path}")
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not pins_section:
        raise SystemExit(f"dropin FAIL: no PINS section in {path}")
    pins = {}
    order = []
    for entry in pins_section.group(1).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ").strip()
        if not entry:
            continue
        name = entry.split()[0]
        pins[name] = " ".join(entry.split()[1:])
        order.append(name)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise SystemExit(f"dropin FAIL: no COMPONENTS section in {path}")
    places = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components.group(1), re.M):
        places[match.group(1).replace("\\", "")] = (match.group(2), match.group(4), match.group(5), match.group(6))
    return " ".join(die.group(1).split()), pins, order, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--taps", nargs=2)
    args = parser.parse_args()

    old_die, old_pins, old_order, old_places = read_def(args.released)
    new_die, new_pins, new_order, new_places = read_def(args.new)
    faults = []
    if old_die != new_die:
        faults.append(f"die area {new_die} against {old_die}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif name not in old_pins:
            faults.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            faults.append(f"pin {name} differs: {new_pins[name]} against {old_pins[name]}")
    if not faults and old_order != new_order:
        faults.append("the pins are listed in another order")
    checked = 0
    for pattern in args.instances:
        names = [name for name in old_places if fnmatch.fnmatchcase(name, pattern)]
        if not names:
            faults.append(f"no instance of the released layout matches {pattern}")
        for name in names:
            checked += 1
            if name not in new_places:
                faults.append(f"instance {name} is missing")
            elif new_places[name] != old_places[name]:
                faults.append(f"instance {name} at {new_places[name]} against {old_places[name]}")
    if args.taps:
        with open(args.taps[0]) as handle:
            old_taps = handle.read().split()
        with open(args.taps[1]) as handle:
            new_taps = handle.read().split()
        if not old_taps:
            faults.append(f"no taps in {args.taps[0]}")
        elif old_taps != new_taps:
            faults.append("the supply taps differ")

    for fault in faults[:40]:
        print(f"dropin: {fault}")
    summary = (f"die {new_die}, {len(new_pins)} pins, {checked} placed instances"
               + (", supply taps" if args.taps else ""))
    if faults:
        print(f"dropin FAIL: {len(faults)} differences ({summary})")
        return 1
    print(f"dropin PASS: equal to the released layout ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

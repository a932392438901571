#!/usr/bin/env python3
"""Capacitance and coupling of named nets in two SPEF files, before and after a change."""
import argparse
import collections
import re
import sys


def read_spef(path, wanted):
    names, total, coupling = {}, {}, collections.defaultdict(collections.Counter)
    scale = 1.0
    net = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        elif words[0] == "*D_NET":
            section = None
            net = names.get(words[1], words[1].replace("\\", ""))
            if net in wanted:
                total[net] = float(words[2]) * scale
        elif words[0] == "*CAP":
            section = "cap"
        elif words[0] in ("*RES", "*END", "*CONN"):
            section = None if words[0] == "*END" else section
            if words[0] == "*END":
                net = None
            elif words[0] == "*RES":
                section = "res"
        elif section == "cap" and net in wanted and len(words) == 4:
            other = words[2].split(":")[0]
            other = names.get(other, other.replace("\\", ""))
            coupling[net][other] += float(words[3]) * scale
    return total, coupling


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--net", action="append", required=True)
    arguments = parser.parse_args()

    wanted = set(arguments.net)
    before_total, before_coupling = read_spef(arguments.before, wanted)
    after_total, after_coupling = read_spef(arguments.after, wanted)
    for net in arguments.net:
        if net not in before_total or net not in after_total:
            sys.exit(f"coupling FAIL: net {net} missing from {'the first' if net not in before_total else 'the second'} SPEF")
        print(f"coupling: {net}: total {before_total[net]:.3f} fF -> {after_total[net]:.3f} fF, "
              f"coupled {sum(before_coupling[net].values()):.3f} fF -> {sum(after_coupling[net].values()):.3f} fF")
        neighbours = (before_coupling[net] + after_coupling[net]).most_common(4)
        for other, _ in neighbours:
            share = after_coupling[net][other] / after_total[net] if after_total[net] else 0.0
            print(f"coupling:   to {other}: {before_coupling[net][other]:.3f} fF -> {after_coupling[net][other]:.3f} fF "
                  f"({100 * share:.1f}% of the net's total after)")


if __name__ == "__main__":
    main()

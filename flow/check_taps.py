#!/usr/bin/env python3
"""The top's sign-off configuration must feed each supply at the taps that the floorplan drew.

The floorplan writes its taps, as [power] sources lines, to taps.toml. This compares them
with the [power] sources of the sign-off configuration, point by point within 0.01 um, and
prints one verdict line: 'taps PASS' or 'taps FAIL' with the first difference."""

import argparse
import sys
import tomllib


def sources(path, table):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if table:
        data = data.get(table, {})
    found = data.get("sources")
    if not isinstance(found, dict) or not found:
        raise ValueError(f"{path} has no {table + '.' if table else ''}sources")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan_taps", help="taps.toml of the floorplan step")
    parser.add_argument("config", help="the sign-off configuration")
    args = parser.parse_args()
    try:
        drawn = sources(args.floorplan_taps, None)
        given = sources(args.config, "power")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"taps FAIL: {error}")
        return 1
    problems = []
    for net in sorted(set(drawn) | set(given)):
        a, b = drawn.get(net), given.get(net)
        if a is None or b is None:
            problems.append(f"{net} is only in {'the configuration' if a is None else 'the floorplan'}")
            continue
        if len(a) != len(b):
            problems.append(f"{net}: {len(a)} taps drawn, {len(b)} in the configuration")
            continue
        for index, (p, q) in enumerate(zip(a, b)):
            if p[0] != q[0] or abs(p[1] - q[1]) > 0.01 or abs(p[2] - q[2]) > 0.01:
                problems.append(f"{net} tap {index}: drawn {p}, configured {q}")
                break
    for net in sorted(drawn):
        print(f"taps: {net} {len(drawn[net])} drawn")
    if problems:
        print("taps FAIL: " + "; ".join(problems))
        return 1
    print("taps PASS: the configuration's sources are the floorplan's taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

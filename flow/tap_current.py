#!/usr/bin/env python3
"""Current of each supply tap at full load, from the segment currents of the sign-off IR analysis."""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

# The analysis holds each tap at the supply over a small patch of its strap, so the current is
# counted across the edge of a box around the tap. The box is grown through these half-widths
# (um), and every width must give the same figure.
BOX_HALF_WIDTHS_UM = (10.0, 15.0, 20.0)
BOX_TOLERANCE = 0.01
TOTAL_TOLERANCE = 0.02
DESIGN_MARGIN = 1.25


class TapError(Exception):
    pass


def read_taps(config, net):
    with open(config, "rb") as handle:
        power = tomllib.load(handle)["power"]
    taps = power.get("sources", {}).get(net)
    if not taps:
        raise TapError(f"{config} gives no [power] sources.{net}")
    return [(str(layer), float(x), float(y)) for layer, x, y in taps]


def read_segments(path):
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            raise TapError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 float(row[6])))
            except (IndexError, ValueError):
                raise TapError(f"{path}: cannot read line {number}: {row}")
    if not segments:
        raise TapError(f"{path} has no segments")
    return segments


def supply_volts(log):
    with open(log) as handle:
        found = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+)\s*V", handle.read(), re.M)
    if not found:
        raise TapError(f"{log} states no supply voltage")
    return float(found.group(1))


def tap_current(segments, layer, x, y, half_width):
    """Current across the edge of the box of the tap's layer around (x, y), in A."""
    def inside(node_layer, node_x, node_y):
        return node_layer == layer and abs(node_x - x) <= half_width and abs(node_y - y) <= half_width

    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if inside(layer0, x0, y0) != inside(layer1, x1, y1):
            total += abs(current)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the sign-off configuration that lists the taps under [power] sources")
    parser.add_argument("run", help="the output folder of the level's whole sign-off run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", default="VDD", help="the net whose analysis states the supply voltage")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            report = json.load(handle)
        power_mw = float(report["checks"]["power"]["figures"]["power_mw"]["value"])
        if report["checks"]["ir"]["status"] != "pass":
            raise TapError(f"the ir check of {args.run} says {report['checks']['ir']['status']}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"tap current FAIL: {args.run}/report.json gives no power figure and ir check ({error!r})")
        return 2
    except TapError as error:
        print(f"tap current FAIL: {error}")
        return 1

    # The ground rail returns the supply rail's current
    try:
        volts = supply_volts(os.path.join(args.run, "ir", f"{args.supply}.log"))
        if volts <= 0:
            raise TapError(f"the supply voltage of {args.supply} is {volts} V")
    except (OSError, TapError) as error:
        print(f"tap current FAIL: {error}")
        return 2

    failed = False
    rows = collections.defaultdict(list)
    for net in args.nets:
        try:
            taps = read_taps(args.config, net)
            segments = read_segments(os.path.join(args.run, "ir", f"{net}.current.csv"))
        except (OSError, TapError, KeyError, ValueError, TypeError) as error:
            print(f"tap current FAIL: {net}: {error}")
            return 2

        expected = power_mw / 1000.0 / volts
        currents = []
        for layer, x, y in taps:
            by_width = [tap_current(segments, layer, x, y, width) for width in BOX_HALF_WIDTHS_UM]
            spread = max(by_width) - min(by_width)
            if spread > BOX_TOLERANCE * max(max(by_width), 1e-9):
                print(f"tap current FAIL: {net} tap at ({x}, {y}) gives "
                      f"{', '.join(f'{value * 1e3:.2f}' for value in by_width)} mA for boxes of "
                      f"{', '.join(str(width) for width in BOX_HALF_WIDTHS_UM)} um")
                failed = True
            currents.append(by_width[0])
            rows[net].append((x, y, by_width[0]))

        total = sum(currents)
        verdict = "PASS" if abs(total - expected) <= TOTAL_TOLERANCE * expected else "FAIL"
        failed |= verdict == "FAIL"
        print(f"tap current {net}: {len(taps)} taps carry {total * 1e3:.1f} mA, the rail draws "
              f"{expected * 1e3:.1f} mA ({power_mw:.2f} mW at {volts:.2f} V) {verdict}")

    print()
    print(f"{'net':<5} {'x um':>9} {'y um':>9} {'mA':>7} {'mA x1.25':>9}")
    for net in args.nets:
        for x, y, current in rows[net]:
            print(f"{net:<5} {x:>9.2f} {y:>9.2f} {current * 1e3:>7.1f} {current * 1e3 * DESIGN_MARGIN:>9.1f}")
        largest = max(current for _, _, current in rows[net])
        print(f"{net}: largest {largest * 1e3:.1f} mA, {largest * 1e3 * DESIGN_MARGIN:.1f} mA at 1.25 times full load")

    print(f"tap current {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

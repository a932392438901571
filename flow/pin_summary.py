#!/usr/bin/env python3
"""Pins of a routed layout by edge: for each port or bus, its edge, count, layers and span
along the edge, from the routed DEF. Written for the integration notes (make pin-summary).
The supply pins, which have many shapes, are left out: the notes give the supply taps."""

import argparse
import re
import sys
from collections import defaultdict

from pt_pin_order import DefError, edge_of, read_pins

BUS = re.compile(r"^(.*)\[(\d+)\]$")
SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a routed DEF")
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.def_file, keep=lambda name: name not in SUPPLIES)
    except (OSError, DefError) as error:
        print(f"pin summary: {error}")
        print("pin summary FAIL")
        return 1
    if not pins:
        print("pin summary: no pins")
        print("pin summary FAIL")
        return 1

    groups = defaultdict(list)
    for name, (layer, x, y, _, _) in pins.items():
        bus = BUS.match(name)
        groups[(edge_of(x, y, die), bus.group(1) if bus else name)].append((layer, x, y))

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    print(f"pin summary: {len(pins)} signal pins, die {die[2] / units:.3f} x {die[3] / units:.3f} um")
    print("edge,port,pins,layers,from_um,to_um")
    for (edge, port), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        along = [x if edge in ("north", "south") else y for _, x, y in members]
        layers = "+".join(sorted({layer for layer, _, _ in members}))
        print(f"{edge},{port},{len(members)},{layers},{min(along) / units:.3f},{max(along) / units:.3f}")
    for edge in ("north", "east", "south", "west"):
        on_edge = [(x if edge in ("north", "south") else y) for (side, _), members in groups.items()
                   if side == edge for _, x, y in members]
        if on_edge:
            print(f"pin summary: {edge} {len(on_edge)} pins from {min(on_edge) / units:.3f} to {max(on_edge) / units:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

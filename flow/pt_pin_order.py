#!/usr/bin/env python3
"""Pass-through pin order along the north and south edges, from the routed DEF."""

import argparse
import re
import sys

BUS_WIDTH = 192
BUS_EDGES = {"pt_in": "north", "pt_out": "south"}

PIN_NAME = re.compile(r"^\s*-\s+(pt_in|pt_out)\[(\d+)\]\s")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class DefError(Exception):
    pass


def rotate(x, y, orientation):
    """A pin shape's offset turned by the pin's orientation."""
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orientation not in turns:
        raise DefError(f"unknown orientation {orientation}")
    return turns[orientation]


def read_pins(path):
    """Die box, database units and each pass-through pin's layer and centre."""
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path} has no UNITS, DIEAREA or PINS section")

    pins = {}
    for entry in section.group(1).split(";\n"):
        name = PIN_NAME.match(entry)
        if not name:
            continue
        key = (name.group(1), int(name.group(2)))
        layer = LAYER.search(entry)
        location = LOCATION.search(entry)
        if not layer or not location:
            raise DefError(f"{path}: pin {key[0]}[{key[1]}] has no shape or is not placed")
        if len(LAYER.findall(entry)) != 1 or len(LOCATION.findall(entry)) != 1:
            raise DefError(f"{path}: pin {key[0]}[{key[1]}] has more than one shape")
        if key in pins:
            raise DefError(f"{path}: pin {key[0]}[{key[1]}] appears twice")
        x1, y1, x2, y2 = (int(value) for value in layer.group(2, 3, 4, 5))
        dx, dy = rotate((x1 + x2) / 2, (y1 + y2) / 2, location.group(3))
        pins[key] = (layer.group(1), int(location.group(1)) + dx, int(location.group(2)) + dy)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edge_of(x, y, die):
    x_low, y_low, x_high, y_high = die
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's routed DEF")
    parser.add_argument("output", help="CSV file to write")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (OSError, DefError) as error:
        print(f"pin order: {error}")
        print("pin order FAIL")
        return 1

    failures = []
    rows = []
    for bus, edge in BUS_EDGES.items():
        missing = [bit for bit in range(BUS_WIDTH) if (bus, bit) not in pins]
        extra = sorted(bit for name, bit in pins if name == bus and bit >= BUS_WIDTH)
        if missing or extra:
            failures.append(f"{bus}: {len(missing)} bits missing, {len(extra)} beyond bit {BUS_WIDTH - 1}")
        placed = sorted((pins[(bus, bit)][1], bit) for bit in range(BUS_WIDTH) if (bus, bit) in pins)
        for position, (_, bit) in enumerate(placed):
            layer, x, y = pins[(bus, bit)]
            found = edge_of(x, y, die)
            if found != edge:
                failures.append(f"{bus}[{bit}] is on the {found} edge, not the {edge}")
            rows.append((bus, bit, found, position, layer, x / units, y / units))

    with open(args.output, "w") as handle:
        handle.write("pin,bit,edge,position_from_west,layer,x_um,y_um\n")
        for bus, bit, edge, position, layer, x, y in rows:
            handle.write(f"{bus}[{bit}],{bit},{edge},{position},{layer},{x:.3f},{y:.3f}\n")

    for bus, edge in BUS_EDGES.items():
        xs = [row[5] for row in rows if row[0] == bus]
        if xs:
            print(f"pin order: {bus} {len(xs)} pins on the {edge} edge, x {min(xs):.2f} to {max(xs):.2f} um")
    # Offset between each bit's entry and exit, for the neighbours' own pin placement
    offsets = [abs(pins[("pt_in", bit)][1] - pins[("pt_out", bit)][1]) / units
               for bit in range(BUS_WIDTH) if ("pt_in", bit) in pins and ("pt_out", bit) in pins]
    if offsets:
        print(f"pin order: largest x offset between pt_in[i] and pt_out[i] {max(offsets):.2f} um")
    for failure in failures:
        print(f"pin order: {failure}")
    print(f"pin order {'FAIL' if failures else 'PASS'}: {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Release ties and their spares in a written layout and netlist.

Each bit of the release number is a pair of ties, one of each value: the tie that the RTL
names and the spare that abuts it on its right in the same row and orientation. Either of the
two may drive the bit's one load, and the other's output is open. With --number, the drivers
must give that number.
"""
import argparse
import re
import sys

OTHER = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF, for the ties' width")
    parser.add_argument("--prefix", default="u_lite_slave.u_release.g_bit")
    parser.add_argument("--bits", type=int, default=16)
    parser.add_argument("--number", help="the release number that the drivers must give")
    arguments = parser.parse_args()

    lef = open(arguments.lef).read()
    width = {}
    for master in OTHER:
        found = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY", lef, re.S)
        if not found:
            sys.exit(f"release ties FAIL: no size of {master} in {arguments.lef}")
        width[master] = round(float(found.group(1)) * 1000)

    text = open(arguments.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (sg13g2_tie\w+) \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(text):
        places[name.replace("\\", "")] = (master, int(x) * 1000 // units, int(y) * 1000 // units, orient)

    netlist = open(arguments.netlist).read()
    connections = {}
    for master, name, pins in re.findall(r"^\s*(sg13g2_tie\w+) \\?(\S+)\s+\(([^;]*)\);", netlist, re.M):
        nets = re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", pins)
        connections[name] = nets

    def loads(net):
        escaped = re.escape(net)
        return len(re.findall(rf"\(\s*\\?{escaped}\s*\)", netlist)) - 1

    value = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
    number = None
    if arguments.number:
        if not re.fullmatch(r"0[xX][0-9a-fA-F]{1,4}", arguments.number):
            print(f"release ties FAIL: release number {arguments.number} is not written as 0x and one to four hex digits")
            return 1
        number = int(arguments.number, 16)
    failures = []
    for bit in range(arguments.bits):
        base = f"{arguments.prefix}[{bit}]"
        ties = [name for name in places if name.startswith(base + ".") and name.endswith(".u_tie")]
        spare = f"{base}.u_spare"
        if len(ties) != 1 or spare not in places:
            failures.append(f"bit {bit}: {len(ties)} ties, spare {'found' if spare in places else 'missing'}")
            continue
        tie = ties[0]
        tie_master, tie_x, tie_y, tie_orient = places[tie]
        spare_master, spare_x, spare_y, spare_orient = places[spare]
        problems = []
        if spare_master != OTHER[tie_master]:
            problems.append(f"spare is {spare_master} beside {tie_master}")
        if spare_y != tie_y or spare_orient != tie_orient:
            problems.append("spare not in the tie's row and orientation")
        if spare_x != tie_x + width[tie_master]:
            problems.append(f"spare at x {spare_x / 1000:.2f} um, not abutting the tie's right edge "
                            f"{(tie_x + width[tie_master]) / 1000:.2f} um")
        drivers = []
        for name in (tie, spare):
            nets = connections.get(name, None)
            if nets is None:
                problems.append(f"{name} not in the netlist")
            elif nets and loads(nets[0]) >= 1:
                drivers.append((name, loads(nets[0])))
            elif nets:
                problems.append(f"{name} connected to {nets[0]} without a load")
        if len(drivers) != 1:
            problems.append(f"{len(drivers)} of the pair's outputs connected to loads, expected one")
        elif drivers[0][1] != 1:
            problems.append(f"the driving tie has {drivers[0][1]} loads, expected one")
        driver = drivers[0][0] if len(drivers) == 1 else None
        if driver and number is not None:
            driven = value[places[driver][0]]
            if driven != (number >> bit) & 1:
                problems.append(f"drives {driven}, release number {number:#06x} wants {(number >> bit) & 1}")
        if problems:
            failures.append(f"bit {bit}: " + "; ".join(problems))
        else:
            driving = "tie" if driver == tie else "spare"
            print(f"release tie: bit {bit} {tie_master} {tie} at ({tie_x / 1000:.2f}, {tie_y / 1000:.2f}) {tie_orient}, "
                  f"spare {spare_master} abutting, the {driving} drives")
    for failure in failures:
        print(f"release ties: {failure}")
    if failures:
        print(f"release ties FAIL: {len(failures)} of {arguments.bits} bits")
        return 1
    given = f", release number {number:#06x}" if number is not None else ""
    print(f"release ties PASS: {arguments.bits} ties with their spares{given}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

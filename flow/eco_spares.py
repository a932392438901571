#!/usr/bin/env python3
"""Release ties and their spares in a written layout and netlist.

For each bit of the release number: one driving tie with exactly one load, and one tie of the
other value with its output open, abutting the driving tie on its right in the same row and
orientation.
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

    failures = []
    for bit in range(arguments.bits):
        base = f"{arguments.prefix}[{bit}]"
        ties = [name for name in places if name.startswith(base + ".") and name.endswith(".u_tie")]
        spare = f"{base}.u_spare"
        if len(ties) != 1 or spare not in places:
            failures.append(f"bit {bit}: {len(ties)} driving ties, spare {'found' if spare in places else 'missing'}")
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
        tie_nets = connections.get(tie, [])
        if len(tie_nets) != 1 or loads(tie_nets[0]) != 1:
            problems.append(f"driving tie has {len(tie_nets)} nets and "
                            f"{loads(tie_nets[0]) if len(tie_nets) == 1 else 0} loads, expected one load")
        if connections.get(spare, None) != []:
            problems.append(f"spare output is connected ({connections.get(spare)})")
        if problems:
            failures.append(f"bit {bit}: " + "; ".join(problems))
        else:
            print(f"release tie: bit {bit} {tie_master} {tie} at ({tie_x / 1000:.2f}, {tie_y / 1000:.2f}) {tie_orient}, "
                  f"spare {spare_master} abutting")
    for failure in failures:
        print(f"release ties: {failure}")
    if failures:
        print(f"release ties FAIL: {len(failures)} of {arguments.bits} bits")
        return 1
    print(f"release ties PASS: {arguments.bits} ties with their spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())

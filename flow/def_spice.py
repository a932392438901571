#!/usr/bin/env python3
"""SPICE netlist of a routed block from its DEF, for the level above to compare the block's layout with."""
import argparse
import re
import sys

# Supply pins of the kit's cells and the SRAM, and the block's rails they join
SUPPLIES = {"VDD": "VDD", "VSS": "VSS", "VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("spice", help="SPICE file to write")
    parser.add_argument("--cdl", action="append", required=True, help="CDL of the cells and macros it uses")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro written as a subcircuit with its pins alone, such as the kit's SRAM")
    return parser.parse_args()


def subcircuit_pins(paths):
    """Pin names of every subcircuit in the CDL files, in order, as the CDL writes them."""
    pins = {}
    for path in paths:
        text = open(path).read().replace("\n+", " ")
        for line in text.splitlines():
            words = line.split()
            if words and words[0].upper() == ".SUBCKT":
                pins[words[1]] = [word for word in words[2:] if "=" not in word]
    return pins


def def_pin(name):
    """A CDL bus bit NAME<BIT> as the DEF writes it, NAME[BIT]."""
    return re.sub(r"<(\d+)>$", r"[\1]", name)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"def_spice: no {name} section")
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


def main():
    args = arguments()
    text = open(args.def_file).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    pins = subcircuit_pins(args.cdl)

    components = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        components[name] = master

    # A net that reaches a port takes the port's name
    ports = []
    port_of_net = {}
    for name, net in re.findall(r"^\s*- (\S+) \+ NET (\S+)", section(text, "PINS"), re.M):
        if name not in SUPPLIES:
            ports.append(plain(name))
            port_of_net[plain(net)] = plain(name)

    connections = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        net = plain(match.group(1))
        net = port_of_net.get(net, net)
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if instance != "PIN":
                connections[(instance, pin)] = net

    missing = sorted({master for master in components.values() if master not in pins})
    if missing:
        sys.exit(f"def_spice: no subcircuit for {' '.join(missing)}")

    lines = [f"* {design}, written from {args.def_file} by flow/def_spice.py",
             f".SUBCKT {design} {' '.join(ports)} VDD VSS"]
    unconnected = 0
    for name, master in components.items():
        # Fill cells hold no devices
        if master.startswith("sg13g2_fill"):
            continue
        nodes = []
        for pin in pins[master]:
            if pin in SUPPLIES:
                nodes.append(SUPPLIES[pin])
            elif (name, def_pin(pin)) in connections:
                nodes.append(connections[(name, def_pin(pin))])
            else:
                unconnected += 1
                nodes.append(f"unconnected_{unconnected}")
        if nodes:
            lines.append(f"X{plain(name)} {' '.join(nodes)} {master}")
    lines.append(".ENDS")

    # The kit's macros are compared at their pins alone
    for master in args.black_box:
        lines += [f".SUBCKT {master} {' '.join(pins[master])}", ".ENDS"]
    with open(args.spice, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"def_spice: {design} with {len(components)} instances, {len(ports)} ports, "
          f"{unconnected} unconnected cell pins")


if __name__ == "__main__":
    main()

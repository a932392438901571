#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist from scan_in through each flop's SCD and Q."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def parse(path):
    """Ports and instances of the netlist's single module, with pins on bit-level net names."""
    try:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if "module" not in stream:
        raise NetlistError(f"{path}: no module")

    ports = {}
    instances = {}
    position = stream.index("module") + 1
    name = stream[position]

    def net_at(index):
        # A net reference: a name with an optional bit select, or a constant
        net = stream[index]
        if index + 3 < len(stream) and stream[index + 1] == "[" and stream[index + 3] == "]":
            return f"{net}[{stream[index + 2]}]", index + 4
        return net, index + 1

    while position < len(stream) and stream[position] != ";":
        position += 1
    position += 1
    while position < len(stream) and stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            end = stream.index(";", position)
            words = stream[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            if word != "wire":
                for port in words:
                    if port == ",":
                        continue
                    if width is None:
                        ports[port] = word
                    else:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            ports[f"{port}[{bit}]"] = word
            position = end + 1
        elif word == "assign":
            raise NetlistError(f"{path}: assign statements are not traced")
        else:
            cell = word
            instance = stream[position + 1]
            if stream[position + 2] != "(":
                raise NetlistError(f"{path}: cannot parse the statement at {cell} {instance}")
            pins = {}
            index = position + 3
            while stream[index] != ")":
                if stream[index] == ",":
                    index += 1
                    continue
                if stream[index] != "." or stream[index + 2] != "(":
                    raise NetlistError(f"{path}: cannot parse the pins of {instance}")
                pin = stream[index + 1]
                index += 3
                if stream[index] == ")":
                    index += 1
                    continue
                if stream[index] == "{":
                    # A bus pin, most significant bit first
                    bits = []
                    index += 1
                    while stream[index] != "}":
                        if stream[index] == ",":
                            index += 1
                            continue
                        net, index = net_at(index)
                        bits.append(net)
                    index += 1
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    net, index = net_at(index)
                    pins[pin] = net
                if stream[index] != ")":
                    raise NetlistError(f"{path}: cannot parse {instance}.{pin}")
                index += 1
            if stream[index + 1] != ";":
                raise NetlistError(f"{path}: no semicolon after {instance}")
            instances[instance] = (cell, pins)
            position = index + 2
    return name, ports, instances


class Netlist:
    def __init__(self, path, blocks):
        self.name, self.ports, self.instances = parse(path)
        self.blocks = blocks
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        cell = self.instances[instance][0]
        if SCAN_FLOP.match(cell):
            return "flop"
        if BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        if cell in self.blocks:
            return "block"
        return "other"

    def follow(self, net):
        """Chain elements that a net reaches through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inverted, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inverted, path))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                pins = self.instances[instance][1]
                if kind == "flop" and pin == "SCD":
                    found.append(("flop", instance, inverted, path))
                elif kind == "buffer" and pin == "A" and "X" in pins:
                    pending.append((pins["X"], inverted, path + [instance]))
                elif kind == "inverter" and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ 1, path + [instance]))
                elif kind == "block" and pin.startswith("scan_in"):
                    found.append(("block", f"{instance}.{pin}", inverted, path))
        return found

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], and the inversion along the way."""
        start = f"scan_in[{index}]"
        if self.ports.get(start) != "input":
            raise NetlistError(f"no input port {start}")
        flops = []
        inverted = 0
        net = start
        while True:
            found = self.follow(net)
            if len(found) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(item[1] for item in found) or "nothing"
                raise NetlistError(f"chain {index}: after {where} the chain reaches {names}")
            kind, name, flip, _ = found[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends at {name}")
                return flops, inverted
            if kind == "block":
                raise NetlistError(f"chain {index} runs into the block pin {name}")
            if name in flops:
                raise NetlistError(f"chain {index} loops at {name}")
            flops.append(name)
            net = self.instances[name][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has no Q net")



def block_connections(netlist, blocks, chains_per_block):
    """Check that each block's chains run straight from the top's scan_in to its scan_out."""
    faults = []
    reports = []
    instances = sorted(
        (name for name in netlist.instances if netlist.kind(name) == "block"),
        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for number, instance in enumerate(instances):
        pins = netlist.instances[instance][1]
        for chain in range(chains_per_block):
            top_chain = number * chains_per_block + chain
            # Into the block
            found = netlist.follow(f"scan_in[{top_chain}]")
            want = f"{instance}.scan_in[{chain}]"
            if pins.get(f"scan_in[{chain}]") is None:
                faults.append(f"{want} is not connected")
                continue
            if len(found) != 1 or found[0][0] != "block" or found[0][1] != want or found[0][2]:
                names = ", ".join(item[1] for item in found) or "nothing"
                faults.append(f"scan_in[{top_chain}] reaches {names}, not {want} alone")
                continue
            into = found[0][3]

            # Out of the block
            out_net = pins.get(f"scan_out[{chain}]")
            if out_net is None:
                faults.append(f"{instance}.scan_out[{chain}] is not connected")
                continue
            found = netlist.follow(out_net)
            if len(found) != 1 or found[0] != ("port", f"scan_out[{top_chain}]", 0, found[0][3]):
                names = ", ".join(item[1] for item in found) or "nothing"
                faults.append(f"{instance}.scan_out[{chain}] reaches {names}, not scan_out[{top_chain}] alone")
                continue
            reports.append(f"scan: chain {top_chain} enters {instance} pin scan_in[{chain}] through "
                           f"{len(into)} buffers and leaves pin scan_out[{chain}] through {len(found[0][3])}")
    return reports, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain indices, such as 0-3 or 16-21")
    parser.add_argument("--block", action="append", default=[],
                        help="module of a hardened block instantiated here")
    parser.add_argument("--block-chains", type=int, default=0, help="chains in each block")
    parser.add_argument("--plusargs", help="write the chain lengths as the bench's plusargs")
    args = parser.parse_args()

    low, _, high = args.chains.partition("-")
    chains = range(int(low), int(high or low) + 1)
    faults = []
    plusargs = []
    try:
        blocks = set(args.block)
        netlist = Netlist(args.netlist, blocks)
        on_chains = set()
        for index in chains:
            try:
                flops, inverted = netlist.chain(index)
            except NetlistError as error:
                faults.append(str(error))
                continue
            on_chains.update(flops)
            print(f"scan: chain {index} has {len(flops)} flops"
                  f"{', inverted' if inverted else ''}, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
            plusargs.append(f"+scan_length{index}={len(flops)}")
            plusargs.append(f"+scan_invert{index}={inverted}")

        # Every scan flop of this level sits on one of its chains
        flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
        left = [name for name in flops if name not in on_chains]
        print(f"scan: {len(flops)} scan flops, {len(on_chains)} on the chains")
        if left:
            faults.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")

        if blocks:
            reports, block_faults = block_connections(netlist, blocks, args.block_chains)
            for line in reports:
                print(line)
            faults.extend(block_faults)
    except NetlistError as error:
        faults.append(str(error))

    if args.plusargs and not faults:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"scan: {fault}")
    print(f"scan trace {'FAIL' if faults else 'PASS'}: {args.netlist}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

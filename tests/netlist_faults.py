#!/usr/bin/env python3
"""Write a copy of a placed netlist with one fault, for the negative runs of the project's own checks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan_chains import Netlist  # noqa: E402


def statement(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    name = re.escape(instance)
    match = re.search(rf"^ *\S+ +(\\{name} |{name}) *\(", text, re.M)
    if not match:
        sys.exit(f"no instance {instance}")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, instance, pin):
    """Span of the text that an instance's pin connects to."""
    start, end = statement(text, instance)
    match = re.compile(rf"\.{pin}\(").search(text, start, end)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def replace(text, spans):
    for (start, end), new in sorted(spans, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["scan-enable", "skip", "swap-blocks", "lost-reset"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--block", default="hma_chan")
    parser.add_argument("--instance", help="the flop that loses its reset")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    netlist = Netlist(args.netlist, {args.block})

    if args.fault == "scan-enable":
        # The middle flop of the chain captures its functional input while shifting
        flops, _ = netlist.chain(args.chain)
        victim = flops[len(flops) // 2]
        text = replace(text, [(connection(text, victim, "SCE"), "1'b0")])
        print(f"fault: {victim} has SCE tied low")
    elif args.fault == "skip":
        # The flop after the middle one takes its scan input from the flop before it
        flops, _ = netlist.chain(args.chain)
        middle = len(flops) // 2
        before = connection(text, flops[middle - 1], "Q")
        text = replace(text, [(connection(text, flops[middle + 1], "SCD"), text[before[0]:before[1]])])
        print(f"fault: {flops[middle]} is left out of chain {args.chain}")
    elif args.fault == "lost-reset":
        # The one flop whose name begins with the given text
        victims = [name for name in netlist.instances if name.startswith(args.instance or "")]
        if len(victims) != 1:
            sys.exit(f"{len(victims)} instances begin with {args.instance}")
        text = replace(text, [(connection(text, victims[0], "RESET_B"), "1'b1")])
        print(f"fault: {victims[0]} has no reset")
    else:
        # The first two blocks' scan inputs change places
        blocks = sorted(name for name, (cell, _) in netlist.instances.items() if cell == args.block)
        first = connection(text, blocks[0], "scan_in")
        second = connection(text, blocks[1], "scan_in")
        text = replace(text, [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])])
        print(f"fault: scan_in of {blocks[0]} and {blocks[1]} exchanged")

    with open(args.output, "w") as handle:
        handle.write(text)


main()

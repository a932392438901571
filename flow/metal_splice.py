#!/usr/bin/env python3
"""Put the moved nets of a metal-only change into the start DEF, and nothing else."""
import argparse
import re
import sys


def net_blocks(text):
    """Each regular net's entry in the NETS section, by name, as (start, end) offsets."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = {}
    for found in re.finditer(r"^    - (\S+) .*?;\n", text[start:end], re.M | re.S):
        blocks[found.group(1)] = (start + found.start(), start + found.end())
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True, help="the moved nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.split()[0] for line in open(arguments.nets) if line.strip()]
    if not names:
        sys.exit("metal splice FAIL: no moved nets")
    start = open(arguments.start).read()
    scratch = open(arguments.scratch).read()
    start_blocks = net_blocks(start)
    scratch_blocks = net_blocks(scratch)

    result = start
    for name in sorted(names, key=lambda net: start_blocks.get(net, (0, 0))[0], reverse=True):
        if name not in start_blocks or name not in scratch_blocks:
            sys.exit(f"metal splice FAIL: net {name} missing from the {'start' if name not in start_blocks else 'scratch'} DEF")
        begin, end = start_blocks[name]
        new_begin, new_end = scratch_blocks[name]
        replacement = scratch[new_begin:new_end]
        if "+ ROUTED" not in replacement:
            sys.exit(f"metal splice FAIL: net {name} has no wiring in the scratch DEF")
        result = result[:begin] + replacement + result[end:]

    # Everything outside the moved nets' entries must be the start's, byte for byte.
    result_blocks = net_blocks(result)
    def outside(text, blocks):
        spans = sorted(blocks[name] for name in names)
        pieces, cursor = [], 0
        for begin, end in spans:
            pieces.append(text[cursor:begin])
            cursor = end
        pieces.append(text[cursor:])
        return "".join(pieces)
    if outside(result, result_blocks) != outside(start, start_blocks):
        sys.exit("metal splice FAIL: the result differs from the start outside the moved nets")

    changed = sum(1 for name in names if start[slice(*start_blocks[name])] != result[slice(*result_blocks[name])])
    open(arguments.out, "w").write(result)
    print(f"metal splice: {changed} of {len(names)} nets replaced, the rest of {arguments.start} unchanged")


if __name__ == "__main__":
    main()

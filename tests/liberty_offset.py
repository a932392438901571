#!/usr/bin/env python3
"""Copy of a Liberty file with the delay tables of one pin's arcs shifted, for negative tests."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
DELAY_TABLE = re.compile(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)


def pin_block(text, pin):
    """Start and end of the pin's group, braces included."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--offset", type=float, required=True, help="added to every delay value, in the file's time unit")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    block = pin_block(text, args.pin)
    if block is None:
        sys.exit(f"liberty offset: no pin {args.pin} in {args.liberty}")

    shift = lambda match: f"{float(match.group(0)) + args.offset:.5f}"
    body, tables = DELAY_TABLE.subn(lambda match: match.group(1) + NUMBER.sub(shift, match.group(2)) + match.group(3),
                                    text[block[0]:block[1]])
    if tables == 0:
        sys.exit(f"liberty offset: pin {args.pin} has no delay tables")
    with open(args.output, "w") as handle:
        handle.write(text[:block[0]] + body + text[block[1]:])
    print(f"liberty offset: {tables} delay tables of {args.pin} shifted by {args.offset} in {args.output}")


if __name__ == "__main__":
    main()

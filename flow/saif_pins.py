#!/usr/bin/env python3
"""Give the cell pins of a flat netlist the activity of their nets in a SAIF file.

The simulator's SAIF holds the nets of the scope only, since it leaves out the instances of
library cells, and the timer's SAIF reader annotates pins by name. This copies each net's
record onto every cell pin that the netlist connects to it, as an instance of the scope.

OpenROAD's reader takes net and pin names with their escapes removed but looks instance names
up as written, so an escaped instance name such as bg_haze_q\\[0\\]\\$_DFF_PN0_ finds no
instance and its pins go unannotated. Instance names are therefore written bare, and a name
that the reader could not take bare stops the run.
"""

import argparse
import re
import sys


class SaifError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SaifError(f"cannot read {path}: {error}")


# SAIF
SAIF_TOKEN = re.compile(r'\s+|(\()|(\))|("[^"]*")|((?:[^\s()\\"]|\\.)+)|(.)', re.S)


def saif_tokens(text, path):
    tokens = []
    for match in SAIF_TOKEN.finditer(text):
        if match.group(5):
            line = text.count("\n", 0, match.start()) + 1
            raise SaifError(f"{path}:{line}: cannot read '{match.group(5)}'")
        token = match.group(1) or match.group(2) or match.group(3) or match.group(4)
        if token:
            tokens.append(token)
    return tokens


def saif_tree(tokens, path):
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise SaifError(f"{path}: unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        raise SaifError(f"{path}: not one closed SAIFILE group")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Bare instance names: these characters were seen to work; '/' is the hierarchy divider
BARE_INSTANCE = re.compile(r"[A-Za-z0-9_$.\[\]]+")


def bare_instance(name):
    if not BARE_INSTANCE.fullmatch(name):
        raise SaifError(f"the instance name {name} cannot be written without escapes")
    return name


def entry(group):
    return group[0] if group and isinstance(group[0], str) else None


def read_saif(path, scope):
    tree = saif_tree(saif_tokens(read_text(path), path), path)
    if entry(tree) != "SAIFILE":
        raise SaifError(f"{path}: does not start with SAIFILE")
    header = {}
    instances = []
    for group in tree[1:]:
        if not isinstance(group, list):
            raise SaifError(f"{path}: stray '{group}' in SAIFILE")
        if entry(group) == "INSTANCE":
            instances.append(group)
        else:
            header[entry(group)] = group[1:]
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise SaifError(f"{path}: no {key}")

    # Down the scope, one instance a level
    level = None
    children = instances
    for name in scope:
        found = [group for group in children if len(group) > 1 and unescape(group[1]) == name]
        if len(found) != 1:
            raise SaifError(f"{path}: {len(found)} instances {name} on the scope {'.'.join(scope)}")
        level = found[0]
        children = [group for group in level[2:] if isinstance(group, list) and entry(group) == "INSTANCE"]

    nets = {}
    for group in level[2:]:
        if isinstance(group, list) and entry(group) == "NET":
            for record in group[1:]:
                if not isinstance(record, list) or not record or not isinstance(record[0], str):
                    raise SaifError(f"{path}: cannot read a net record in {'.'.join(scope)}")
                values = {}
                for item in record[1:]:
                    if not isinstance(item, list) or len(item) != 2:
                        raise SaifError(f"{path}: cannot read the record of {record[0]}")
                    values[item[0]] = item[1]
                missing = [key for key in ("T0", "T1", "TC") if key not in values]
                if missing:
                    raise SaifError(f"{path}: net {record[0]} has no {', '.join(missing)}")
                nets[unescape(record[0])] = record[1:]
    if not nets:
        raise SaifError(f"{path}: no nets in the scope {'.'.join(scope)}")
    return header, nets


def seconds(header, path):
    try:
        number, unit = header["TIMESCALE"]
        scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit]
        return float(number) * scale * float(header["DURATION"][0])
    except (KeyError, ValueError):
        raise SaifError(f"{path}: cannot read TIMESCALE {header.get('TIMESCALE')} "
                        f"and DURATION {header.get('DURATION')}")


# Netlist
VERILOG_ID = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({VERILOG_ID})\s+({VERILOG_ID})\s*\((.*)\)\s*$", re.S)
NET = rf"{VERILOG_ID}(?:\s*\[\d+\])?"
CONSTANT = r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+"
CONNECTION = re.compile(rf"\.({VERILOG_ID})\s*\(\s*(\{{[^}}]*\}}|{NET}|{CONSTANT})?\s*\)")
PIN_START = re.compile(rf"\.{VERILOG_ID}\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise SaifError(f"{path}: {len(modules)} modules, expected one flat module")
    body = text[text.index(";") + 1:]
    cells = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise SaifError(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")
        pins = []
        connections = CONNECTION.findall(found.group(3))
        if len(connections) != len(PIN_START.findall(found.group(3))):
            raise SaifError(f"{path}: cannot read every connection of {verilog_name(found.group(2))}")
        for pin, net in connections:
            pin = verilog_name(pin)
            # A bus takes a concatenation, most significant bit first, onto pins [N-1:0]
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if not re.fullmatch(CONSTANT, bit):
                        pins.append((f"{pin}[{len(bits) - 1 - index}]", verilog_name(bit)))
            elif net and not re.fullmatch(CONSTANT, net):
                pins.append((pin, verilog_name(net)))
        cells.append((verilog_name(found.group(2)), pins))
    if not cells:
        raise SaifError(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of the scope")
    parser.add_argument("saif", help="the simulator's SAIF")
    parser.add_argument("out", help="SAIF with the cell pins")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the SAIF, as tb.dut")
    parser.add_argument("--window", nargs=2, type=float, metavar=("START_NS", "END_NS"), required=True,
                        help="the window that the SAIF must cover, within 0.1 ns (the bench prints it so)")
    args = parser.parse_args()

    try:
        scope = args.scope.split(".")
        header, nets = read_saif(args.saif, scope)
        duration_ns = 1e9 * seconds(header, args.saif)
        wanted_ns = args.window[1] - args.window[0]
        if abs(duration_ns - wanted_ns) > 0.1:
            raise SaifError(f"{args.saif} covers {duration_ns:.3f} ns, the window {args.window[0]} to "
                            f"{args.window[1]} ns is {wanted_ns:.3f} ns")
        cells = read_netlist(args.netlist)
        pins = 0
        missing = set()
        lines = ["(SAIFILE"]
        for key in ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION"):
            if key in header:
                lines.append(f"({key} {' '.join(header[key])})".replace(" )", ")"))
        for name in scope:
            lines.append(f"(INSTANCE {bare_instance(name)}")
        lines.append("(NET")
        for name, record in sorted(nets.items()):
            lines.append(f"({escape(name)} " + " ".join(f"({key} {value})" for key, value in record) + ")")
        lines.append(")")
        for cell, connections in cells:
            records = []
            for pin, net in connections:
                if net not in nets:
                    missing.add(net)
                    continue
                records.append(f"({escape(pin)} " + " ".join(f"({key} {value})" for key, value in nets[net]) + ")")
            if records:
                pins += len(records)
                lines += [f"(INSTANCE {bare_instance(cell)}", "(NET"] + records + [")", ")"]
        lines += [")"] * len(scope) + [")"]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except SaifError as error:
        print(f"saif pins: {error}")
        print("saif pins FAIL")
        return 1

    unknown = [int(dict(record).get("TX", "0")) for record in nets.values()]
    duration = int(header["DURATION"][0])
    print(f"saif pins: {len(nets)} nets over {duration_ns:.1f} ns, {pins} pins of {len(cells)} cells, "
          f"{len(missing)} connected nets not in the SAIF")
    print(f"saif pins: {sum(1 for time in unknown if 0 < time < duration)} nets unknown for part of the window, "
          f"{sum(1 for time in unknown if time >= duration)} for all of it")
    if missing:
        print("saif pins: nets not in the SAIF: " + " ".join(sorted(missing)[:10]))
    print("saif pins PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

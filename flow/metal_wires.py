#!/usr/bin/env python3
"""Wires of the nets that differ between two routed DEFs of one design, and the masks they touch.

Prints each changed net's connections and, by layer, its wire length and vias before and after,
then the layers whose shapes differ anywhere. A via counts on its cut layer and on the metal
layers below and above it.
"""
import argparse
import collections
import re
import sys


def lef_vias(paths):
    layers = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("VIA", "Via"):
                name, layers[words[1]] = words[1], []
            elif name and words[:1] == ["LAYER"] and len(words) >= 2:
                layer = words[1].rstrip(";")
                if layer not in layers[name]:
                    layers[name].append(layer)
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return layers


def read_def(path, via_layers):
    text = open(path).read()
    vias = dict(via_layers)
    if "\nVIAS " in text:
        section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
        for name, layer_list in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section, re.M):
            vias[name] = layer_list.split()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        begin = text.find(f"\n{section} ")
        if begin < 0:
            continue
        end = text.index(f"\nEND {section}", begin)
        for found in re.finditer(r"^    - (\S+) (.*?);\n", text[begin:end], re.M | re.S):
            nets[(section, found.group(1))] = found.group(2)
    return nets, vias, units


def connections(body):
    head = body.split("+")[0]
    return sorted(" ".join(pair.split()) for pair in re.findall(r"\(([^()]*)\)", head))


def shapes(body, vias):
    """Shapes of a net's wiring as (layer, token) pairs, and lengths and via counts by layer."""
    tokens = []
    length = collections.Counter()
    via_count = collections.Counter()
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]
    for statement in wiring:
        statement = statement.split("+ USE")[0].split("+ SHAPE")[0]
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points, rest, index = [], [], 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                points.append(words[index + 1:close])
                index = close + 1
            else:
                rest.append(words[index])
                index += 1
        resolved, previous = [], None
        for point in points:
            if len(point) >= 2 and previous is not None:
                point = [previous[0] if point[0] == "*" else point[0], previous[1] if point[1] == "*" else point[1]] + point[2:]
            resolved.append(point)
            previous = point
        via_names = [word for word in rest if word in vias]
        if via_names:
            x, y = resolved[-1][:2]
            for name in via_names:
                via_count[(name, tuple(vias[name]))] += 1
                for via_layer in vias[name]:
                    tokens.append((via_layer, f"via {name} {x} {y}"))
        elif "RECT" in rest:
            tokens.append((layer, f"rect {resolved}"))
        elif len(resolved) >= 2:
            for first, second in zip(resolved, resolved[1:]):
                if first[:2] == second[:2]:
                    continue
                length[layer] += abs(int(first[0]) - int(second[0])) + abs(int(first[1]) - int(second[1]))
                tokens.append((layer, f"wire {first} {second} {' '.join(rest)}"))
        elif resolved:
            tokens.append((layer, f"point {resolved} {' '.join(rest)}"))
        else:
            raise ValueError(f"unparsed wiring statement: {statement.strip()[:80]}")
    return collections.Counter(tokens), length, via_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--layers", required=True, help="every routing and cut layer, in order, comma-separated")
    parser.add_argument("--changed", help="write the changed layers here, one a line")
    arguments = parser.parse_args()

    via_layers = lef_vias(arguments.lef)
    before, before_vias, units = read_def(arguments.before, via_layers)
    after, after_vias, _ = read_def(arguments.after, via_layers)
    all_layers = arguments.layers.split(",")

    changed_layers = set()
    new_wire = 0
    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    try:
        for key in differing:
            section, name = key
            old_body, new_body = before.get(key, ""), after.get(key, "")
            old_shapes, old_length, old_vias = shapes(old_body, before_vias)
            new_shapes, new_length, new_vias = shapes(new_body, after_vias)
            new_wire += sum(new_length.values())
            for layer, _ in (old_shapes - new_shapes) + (new_shapes - old_shapes):
                changed_layers.add(layer)
            print(f"metal wires: {section.lower()} {name}")
            print(f"  connections before: {' '.join(f'({c})' for c in connections(old_body)) or 'none'}")
            print(f"  connections after:  {' '.join(f'({c})' for c in connections(new_body)) or 'none'}")
            for layer in all_layers:
                if old_length[layer] or new_length[layer]:
                    print(f"  {layer:10} wire {old_length[layer] / units:8.2f} um -> {new_length[layer] / units:8.2f} um")
            for via in sorted(set(old_vias) | set(new_vias)):
                print(f"  {via[0]:10} vias {old_vias[via]:3d} -> {new_vias[via]:3d} ({', '.join(via[1])})")
    except ValueError as error:
        sys.exit(f"metal wires FAIL: {error}")

    unknown = changed_layers - set(all_layers)
    if unknown:
        sys.exit(f"metal wires FAIL: shapes on layers outside the list: {', '.join(sorted(unknown))}")
    ordered = [layer for layer in all_layers if layer in changed_layers]
    print(f"metal wires: {len(differing)} nets differ")
    print(f"metal wires: masks changed: {', '.join(ordered) if ordered else 'none'}")
    print(f"metal wires: total: {len(ordered)} masks, {new_wire / units:.2f} um of wire on the changed nets")
    print(f"metal wires: masks unchanged: {', '.join(layer for layer in all_layers if layer not in changed_layers)}")
    if arguments.changed:
        open(arguments.changed, "w").write("".join(f"{layer}\n" for layer in ordered))


if __name__ == "__main__":
    main()

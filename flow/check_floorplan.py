"""Hold a placed partition and its flow settings to the floorplan and scan targets.

Run in OpenROAD's Python: openroad -python flow/check_floorplan.py DEF SETTINGS [options]
"""
import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# Targets of the specification; utilization is measured against the core, macros included
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
MIN_HALO_UM = 10.0
SCAN_CHAINS = 4
TOP_LAYER = "TopMetal1"
CLOCK_PORT = "core_clk"
REGISTER_PATTERN = re.compile(r"^sg13g2_(s?df|dl[hl])")
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER_PATTERN = re.compile(r"^sg13g2_inv_")
CLOCK_PASS_PATTERN = re.compile(r"^sg13g2_(buf_|inv_|slgcp|lgcp)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    tech = Tech()
    tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
    tech.readLef(os.path.join(platform, "sg13g2_stdcell.lef"))
    tech.readLef(os.path.join(os.environ["PDK_ROOT"],
                              "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"))
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_utilization(report, block, settings):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    percent = 100.0 * used / core_area
    report.check("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{percent:.1f}% of the core, target {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT} points")
    target = float(settings["target_utilization"])
    report.check("utilization setting", target == UTILIZATION_PCT, f"flow aims at {target}%")


def check_macros(report, block, settings, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check("macro count", len(macros) == 4 and all(
        inst.getMaster().getName() == settings["sram_master"] for inst in macros),
                 f"{len(macros)} macros, expected 4 of {settings['sram_master']}")
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    halo_x = float(settings["sram_halo_x"])
    halo_y = float(settings["sram_halo_y"])
    report.check("macro halo setting", min(halo_x, halo_y) >= MIN_HALO_UM,
                 f"{halo_x} x {halo_y} um, at least {MIN_HALO_UM} um")
    keepouts = []
    for inst in macros:
        box = box_of(inst)
        north = (box[1] + box[3]) / 2 > middle
        expected = "R0" if north else "MX"
        report.check(f"macro orientation {inst.getName()}", inst.getOrient() == expected,
                     f"{inst.getOrient()} in the {'north' if north else 'south'} strip, expected {expected}")
        inside = box[0] >= core.xMin() and box[1] >= core.yMin() and box[2] <= core.xMax() and box[3] <= core.yMax()
        on_grid = all(value % 5 == 0 for value in box[:2])
        report.check(f"macro place {inst.getName()}", inside and on_grid and inst.isFixed(),
                     f"inside the core {inside}, on the 5 nm grid {on_grid}, fixed {inst.isFixed()}")
        keepouts.append((box[0] - halo_x * dbu, box[1] - halo_y * dbu, box[2] + halo_x * dbu, box[3] + halo_y * dbu))
    intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and any(overlaps(box_of(inst), keepout) for keepout in keepouts)]
    report.check("macro keep-out", keepouts and not intruders, f"{len(intruders)} cells inside the halos {intruders[:3]}")


def check_pins(report, block, settings, side):
    die = block.getDieArea()
    edge = {"east": lambda box: box.xMax() == die.xMax(), "west": lambda box: box.xMin() == die.xMin(),
            "north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin()}[side]
    wrong = []
    layers = set()
    supply_layers = set()
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        layers.update(box.getTechLayer().getName() for box in boxes)
        if not boxes or not all(edge(box) for box in boxes):
            wrong.append(bterm.getName())
    report.check("pin side", layers and not wrong, f"{len(wrong)} signal pins off the {side} edge {wrong[:4]}")
    expected = set(settings["pin_layers"].split())
    report.check("pin layers", layers and layers <= expected, f"signal pins on {sorted(layers)}, expected {sorted(expected)}")
    report.check("supply pins", supply_layers == {TOP_LAYER}, f"supply pins on {sorted(supply_layers)}")


def check_layers(report, block, settings):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    report.check("routing top layer setting", settings["max_route_layer"] == TOP_LAYER,
                 f"flow routes up to {settings['max_route_layer']}, target {TOP_LAYER}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in odb.getWireShapes(net.getWire()) if hasattr(odb, "getWireShapes") else []:
            if shape.getTechLayer().getRoutingLevel() > top:
                high.add(net.getName())
    report.check("routing layers", not high, f"{len(high)} signal nets above {TOP_LAYER}")


def follow(net, seen, inverted=False):
    """Scan inputs and scan output ports reached from a net through buffers and inverters,
    with whether an odd number of inverters lies on the way."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            found.append((inst, inverted))
        elif (BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master)) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    found += follow(out.getNet(), seen, inverted != bool(INVERTER_PATTERN.match(master)))
    found += [(bterm.getName(), inverted) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return found


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not CLOCK_PASS_PATTERN.match(drivers[0].getInst().getMaster().getName()):
            return None
        gate = drivers[0].getInst()
        clock_in = gate.findITerm("CLK") or gate.findITerm("A")
        net = clock_in.getNet()
    return None


def check_scan(report, block, settings, chains_expected):
    scan_master = settings["scan_master"]
    registers = [inst for inst in block.getInsts() if REGISTER_PATTERN.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in registers if inst.getMaster().getName() != scan_master]
    report.check("scan flops", registers and not plain,
                 f"{len(registers)} registers, {len(plain)} not {scan_master} {plain[:3]}")
    foreign = [inst.getName() for inst in registers if clock_source(inst) != CLOCK_PORT]
    report.check("scan clock domain", not foreign, f"{len(foreign)} registers not clocked from {CLOCK_PORT} {foreign[:3]}")

    pattern = settings["sync_first_stage_pattern"]
    on_chain = {}
    lengths = []
    problems = []
    for chain in range(chains_expected):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        end = None
        while net is not None and end is None:
            reached = follow(net, set())
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            target, inverted = reached[0]
            if inverted:
                problems.append(f"chain {chain} inverts after {len(members)} flops")
            if isinstance(target, str):
                end = target
                break
            inst = target
            if inst.getName() in on_chain:
                problems.append(f"{inst.getName()} on chains {on_chain[inst.getName()]} and {chain}")
                break
            on_chain[inst.getName()] = chain
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        if members and fnmatch.fnmatchcase(members[-1].getName(), pattern):
            problems.append(f"chain {chain} ends on synchronizer stage {members[-1].getName()}")
        lengths.append(len(members))
    spare = block.findBTerm(f"scan_in[{chains_expected}]")
    report.check("scan chain count", spare is None and all(lengths),
                 f"{len(lengths)} chains from scan_in to scan_out, expected {SCAN_CHAINS}")
    missing = [inst.getName() for inst in registers if inst.getName() not in on_chain]
    report.check("scan coverage", not missing, f"{len(missing)} registers on no chain {missing[:3]}")
    report.check("scan chain balance", lengths and max(lengths) - min(lengths) <= max(2, max(lengths) // 100),
                 f"lengths {lengths}")
    report.check("scan chain order", not problems, "; ".join(problems[:4]) or "each chain runs scan_in[k] to scan_out[k]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("settings")
    parser.add_argument("--side", default="east", help="edge that faces the spine")
    parser.add_argument("--chains", type=int, default=SCAN_CHAINS)
    args = parser.parse_args(sys.argv[1:])

    settings = read_settings(args.settings)
    tech, design = load(args.def_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report()
    check_utilization(report, block, settings)
    check_macros(report, block, settings, dbu)
    check_pins(report, block, settings, args.side)
    check_layers(report, block, settings)
    check_scan(report, block, settings, args.chains)
    print(f"floorplan checks: {'PASS' if not report.failures else f'FAIL ({report.failures})'}")
    sys.exit(1 if report.failures else 0)


main()

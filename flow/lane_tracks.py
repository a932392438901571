"""Counts the spine lane's Metal2 and Metal4 tracks against the wires that cross each bank row.

Run under openroad -python on a placed DEF. Exits 1 when the wires do not fit.
"""
import argparse
import json
import sys

from openroad import Design, Tech

VERTICAL_LAYERS = ("Metal2", "Metal4")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top-level DEF")
    parser.add_argument("--geometry", required=True, help="floorplan.json from the floorplan step")
    parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=SHARE",
                        help="global routing adjustment of a layer, as the flow sets it")
    parser.add_argument("--lane-width", type=float, help="take a lane this wide (um) instead of the floorplan's")
    parser.add_argument("--report", help="also write the table to this file")
    return parser.parse_args()


def middle(box):
    return (box.yMin() + box.yMax()) // 2


def shapes(box):
    """Layer and corners of a wire, or of each metal of a via, in database units."""
    if not box.isVia():
        return [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    via = box.getBlockVia() or box.getTechVia()
    x, y = box.getViaXY()
    return [(part.getTechLayer(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
            for part in via.getBoxes()]


def main():
    args = arguments()
    adjust = {layer: 0.0 for layer in VERTICAL_LAYERS}
    for item in args.adjust:
        layer, share = item.split("=")
        adjust[layer] = float(share)

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    geometry = json.load(open(args.geometry))
    lane_left, lane_bottom, lane_right, lane_top = (round(value * dbu) for value in geometry["lane"])
    if args.lane_width:
        lane_left = lane_right - round(args.lane_width * dbu)

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"lane check: {len(unplaced)} instances are not placed, first {unplaced[0]}")

    # Bank rows: there the coverage banks block Metal1 to Metal4 across the column
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    if not banks:
        sys.exit("lane check: no coverage bank found")

    # Tracks and the grid's pads on them
    tracks = {}
    for grid in block.getTrackGrids():
        name = grid.getTechLayer().getName()
        if name in VERTICAL_LAYERS:
            tracks[name] = grid.getGridX()
    missing = [name for name in VERTICAL_LAYERS if not tracks.get(name)]
    if missing:
        sys.exit(f"lane check: no tracks on {', '.join(missing)}")

    blocked_spans = {name: [] for name in VERTICAL_LAYERS}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                for layer, x_min, y_min, x_max, y_max in shapes(box):
                    if layer is None or layer.getName() not in VERTICAL_LAYERS:
                        continue
                    if y_max < lane_bottom or y_min > lane_top:
                        continue
                    # A track is lost where a wire of least width on it would come too close.
                    clearance = layer.getWidth() // 2 + layer.getSpacing()
                    blocked_spans[layer.getName()].append((x_min - clearance, x_max + clearance))

    # Pin heights of every signal net
    nets = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        heights = [middle(iterm.getBBox()) for iterm in net.getITerms()]
        heights += [middle(bterm.getBBox()) for bterm in net.getBTerms()]
        if len(heights) > 1:
            nets.append((min(heights), max(heights)))

    rows = []
    for bank in sorted(banks, key=lambda inst: -middle(inst.getBBox())):
        box = bank.getBBox()
        cut = middle(box)
        left = max(lane_left, box.xMax())
        free = {}
        for name in VERTICAL_LAYERS:
            inside = [x for x in tracks[name] if left < x < lane_right]
            lost = sum(1 for x in inside if any(low < x < high for low, high in blocked_spans[name]))
            free[name] = (len(inside), lost)
        usable = sum((count - lost) * (1.0 - adjust[name]) for name, (count, lost) in free.items())
        wires = sum(1 for low, high in nets if low < cut < high)
        rows.append((bank.getName(), cut / dbu, (lane_right - left) / dbu, free, usable, wires))

    lines = ["bank row                          y (um)  width (um)  Metal2 free/all  Metal4 free/all  usable  wires"]
    failed = False
    for name, cut, width, free, usable, wires in rows:
        m2, m4 = free["Metal2"], free["Metal4"]
        verdict = "fits" if wires <= usable else "DOES NOT FIT"
        failed |= wires > usable
        lines.append(f"{name:32s} {cut:8.1f} {width:10.1f} {m2[0] - m2[1]:7d}/{m2[0]:<7d} {m4[0] - m4[1]:7d}/{m4[0]:<7d}"
                     f" {usable:7.0f} {wires:6d}  {verdict}")
    lines.append("usable = free tracks less the global router's adjustment "
                 + ", ".join(f"{name} {share:g}" for name, share in adjust.items()))
    text = "\n".join(lines)
    print(text)
    if args.report:
        open(args.report, "w").write(text + "\n")
    if failed:
        print("lane check: FAIL, the wires do not fit the lane")
        sys.exit(1)
    print("lane check: PASS")


main()

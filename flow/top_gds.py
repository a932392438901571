"""Routed top-level DEF to GDS, with the layouts of the cells, the SRAM and the partition merged in.

Run as klayout -b -r flow/top_gds.py -rd def=... -rd out=... -rd top=... -rd map=... -rd lefs="..." -rd gds="...".
The partition's GDS holds its own copies of the kit's cells and the SRAM, so every cell is
taken from the first file that has it, and the copies in later files are left out.
"""
import os
import re
import sys

import klayout.db as db

# Outline and name label of each placed cell, which the layer map would add to the top cell
COMPONENT_LAYERS = [(189, 0), (63, 0)]

# The SRAM's GDS holds these bit-cell kit cells empty
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Drawing, pin and text datatypes of each metal in the kit's numbering
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25


def fail(message):
    # The batch mode exits 0 on sys.exit and on exceptions, so a failure ends the process
    print(f"top_gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def read_def(path, map_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.read_lef_with_def = False
    config.lef_files = lefs
    # Cells and blocks stay empty placeholders here and take their layouts from the GDS files
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    given = globals()
    def_path, out, top_name, map_path = (given[name] for name in ("def", "out", "top", "map"))
    # The reader takes a relative LEF path from the DEF's folder, and on a LEF that it can't
    # find it places a block as a dummy without its size, so that a flipped block lands a
    # width or height away from its place. Every path goes in absolute and must exist.
    lefs = [os.path.abspath(path) for path in given["lefs"].split()]
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
    layout = read_def(os.path.abspath(def_path), os.path.abspath(map_path), lefs)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name}")

    placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in given["gds"].split():
        if not os.path.isfile(path):
            fail(f"missing GDS {path}")
        layout.read(path, options)

    for layer, datatype in COMPONENT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            top.shapes(index).clear()

    # Every placed cell must have found its layout
    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    ghosts = sorted(name for name in placeholders if layout.cell(name).is_ghost_cell())
    empty = sorted(name for name in used if layout.cell(name).is_empty() and not ALLOWED_EMPTY.match(name))
    renamed = sorted(name for name in used if "$" in name)
    if ghosts or empty or renamed:
        fail(f"cells without a layout: {' '.join((ghosts + empty + renamed)[:10])}")

    # Pin shapes are drawn metal too, so that wires of a level above reach them. Each port
    # needs its label.
    pins = labels = 0
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing = layout.layer(number, DRAWING)
        pin_region = db.Region(top.shapes(pin_layer))
        missing = pin_region - db.Region(top.shapes(drawing))
        if not missing.is_empty():
            top.shapes(drawing).insert(missing)
        pins += pin_region.count()
        text_layer = layout.find_layer(number, TEXT)
        if text_layer is not None:
            labels += top.shapes(text_layer).size()

    # Cells that only the partition's own copies used are left without a parent
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    print(f"stream: {pins} pin shapes, {labels} labels, {top.child_instances()} instances, "
          f"{len(used)} cells, {len(placeholders)} placeholders filled")
    # No time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)


try:
    main()
except Exception as error:
    fail(repr(error))

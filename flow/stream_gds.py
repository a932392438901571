"""Routed DEF to GDS, with the cells' and macros' layouts merged in (klayout -b -r, -rd inputs)."""
import os
import re
import sys

import klayout.db as db

# Shapes that the layer map would add to the top cell but that the layout has no use for:
# an outline and a name label for every placed cell.
COMPONENT_LAYERS = [(189, 0), (63, 0)]

# The SRAM's GDS holds these bit-cell kit cells empty
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Drawing datatype 0 and pin datatype 2 of every metal, as the kit numbers them
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25


def fail(message):
    # The batch mode exits 0 on sys.exit and on exceptions, so a failure ends the process
    print(f"stream_gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def load(def_path, map_path, lefs, cells):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_layout_files = cells
    # Every cell and macro takes its layout from the GDS files, never from its LEF view
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    given = globals()
    def_path, out, top_name, map_path = (given[name] for name in ("def", "out", "top", "map"))
    lefs = given["lefs"].split()
    cells = given["gds"].split()
    layout = load(def_path, map_path, lefs, cells)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name}")

    for layer, datatype in COMPONENT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            top.shapes(index).clear()

    # A cell without a layout would stream as an empty box
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and not ALLOWED_EMPTY.match(cell.name))
    if empty:
        fail(f"cells without a layout: {' '.join(empty[:10])}")

    # Pin shapes must also be drawn metal, or a wire of the level above can stop short of
    # the pin's drawn shape. Each port needs its label.
    pins = labels = 0
    for name, number in METALS.items():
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
    print(f"stream: {pins} pin shapes, {labels} labels, "
          f"{sum(1 for _ in top.each_inst())} instances, {layout.cells()} cells")

    # No time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)


try:
    main()
except Exception as error:
    fail(repr(error))

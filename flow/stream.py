# ==============================================================================
# stream.py : GDS of a routed level, cells kept as instances
# ==============================================================================
"""Run as: klayout -zz -r flow/stream.py -rd design=NAME -rd def=FILE
-rd lyt=FILE -rd lefs='FILES' -rd cells='GDS FILES' [-rd blocks='GDS FILES']
[-rd allow_empty=REGEX] [-rd pins_drawn=1] -rd out=FILE
"""

import os
import re
import sys

import pya

METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN, PIN = 0, 251


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"stream: -rd {name}=... is missing")
    return value


def read_def(path, lyt, lefs):
    tech = pya.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs
    layout = pya.Layout()
    layout.read(path, options)
    return layout


# A block's stream repeats the library cells and vias that the level
# already holds. They come in under new names (NAME$1) with the same layout,
# and the block's top cell then replaces its empty abstract.
def merge_block(layout, path):
    known = {cell.name for cell in layout.each_cell()}
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
    layout.read(path, options)
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match or match.group(1) not in known or cell.name in known:
            continue
        original = layout.cell(match.group(1))
        if cell.is_top() and original.is_empty():
            original.copy_instances(cell)
            original.copy_shapes(cell)
            layout.delete_cell(cell.cell_index())


def main():
    design = setting("design")
    # LEF paths count from the DEF's folder unless they are absolute
    lefs = [os.path.abspath(path) for path in setting("lefs").split()]
    layout = read_def(setting("def"), setting("lyt"), lefs)
    top = layout.cell(design)

    # Abstracts of cells and blocks give way to their streams
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in setting("cells").split():
        layout.read(path)
    for path in setting("blocks", "").split():
        merge_block(layout, path)

    # Only the tree below the design's top cell is written
    stream = pya.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(design).copy_tree(top)
    out_top = stream.cell(design)

    allowed = re.compile(setting("allow_empty", "^$"))
    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty() and not allowed.match(cell.name):
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        elif cell.is_empty():
            print(f"stream: cell {cell.name} stays empty, as allowed")

    # A block's pins are drawn metal too, so that wires of the level above
    # that end on a pin overlap drawn metal
    if setting("pins_drawn", "0") == "1":
        for number in METAL_LAYERS:
            pins = stream.layer(number, PIN)
            drawn = stream.layer(number, DRAWN)
            out_top.shapes(drawn).insert(out_top.shapes(pins))

    # No time stamps, so that the same layout always streams the same file
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    stream.write(setting("out"), options)
    cells = sum(1 for _ in stream.each_cell())
    print(f"stream: {design}, {cells} cells, {errors} without layout")
    sys.exit(1 if errors else 0)


main()

# ----------------------------------------------------------------
# stream_gds.py
# Routed DEF with cell and block GDS merged
# ----------------------------------------------------------------

import os
import sys

import pya

# klayout -r runs a script without its own folder on the module path.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import klayout_layout

macro_lefs = globals().get("macro_lefs", "")
macro_gds = globals().get("macro_gds", "")
black_boxes = globals().get("black_boxes", "")

technology, options = klayout_layout.load_technology(flavours, macro_lefs)

# ----------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(design).cell_index()

# Cells made from the LEF are emptied, so that the GDS of each cell
# takes their place. Vias from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for flavour in flavours.split():
    layout.read(klayout_layout.cell_gds(flavour))

# ----------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------

# A block's GDS holds its own copies of the standard cells and vias. The
# cells of the level's layout are kept where the names agree, after a
# check that each shared via has the same shapes, and the block's own
# cell then takes the place of its abstract.
def same_shapes(first_layout, first_cell, second_layout, second_cell):
    scale = pya.ICplxTrans(first_layout.dbu / second_layout.dbu)
    infos = {str(first_layout.get_info(index)): first_layout.get_info(index)
             for index in first_layout.layer_indexes()}
    for index in second_layout.layer_indexes():
        infos[str(second_layout.get_info(index))] = second_layout.get_info(index)
    for info in infos.values():
        first = pya.Region()
        second = pya.Region()
        first_index = first_layout.find_layer(info)
        second_index = second_layout.find_layer(info)
        if first_index is not None:
            first = pya.Region(first_cell.begin_shapes_rec(first_index)).transformed(scale)
        if second_index is not None:
            second = pya.Region(second_cell.begin_shapes_rec(second_index))
        if not (first ^ second).is_empty():
            return False
    return True

errors = []
for block_gds in macro_gds.split():
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    block_top = block_layout.top_cell()
    block_name = block_top.name
    if not layout.has_cell(block_name):
        errors.append("%s in %s is not placed in %s" % (block_name, block_gds, design))
        continue

    for cell in block_layout.each_cell():
        if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
            if not same_shapes(block_layout, cell, layout, layout.cell(cell.name)):
                errors.append("via %s differs between %s and the top" % (cell.name, block_gds))

    abstract = layout.cell(block_name)
    abstract.name = block_name + "_abstract"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(block_gds, block_options)
    block_index = layout.cell(block_name).cell_index()

    placed = [instance for instance in layout.cell(top_index).each_inst()
              if instance.cell_index == abstract.cell_index()]
    for instance in placed:
        instance.cell_index = block_index
    print("gds: %d instances of %s from %s" % (len(placed), block_name, block_gds))
    layout.delete_cell(abstract.cell_index())

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Black boxes have no layout and stay empty cells.
empty_allowed = set(black_boxes.split())
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in empty_allowed:
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        errors.append("cell %s is not placed in %s" % (cell.name, design))
for name in sorted(empty_allowed):
    if not merged.has_cell(name):
        errors.append("black box %s is not placed in %s" % (name, design))

# Every via layer below the level's top metal must carry shapes, V1 to V5
# in the tile (M1 to M6) and V1 to V8 at the top (M1 to M9).
via_numbers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
via_layers = ["V%d" % level for level in range(1, int(top_metal.lstrip("M")))]
for name in via_layers:
    index = merged.find_layer(via_numbers[name], 0)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("gds: %s %d shapes" % (name, count))
    if count == 0:
        errors.append("no %s shapes: the DEF lost its vias" % name)

if errors:
    for error in errors:
        print("ERROR: " + error)
    raise RuntimeError("%d errors in %s" % (len(errors), gds))

merged.write(gds)
print("gds: wrote " + gds)

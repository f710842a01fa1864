import os
import re
import sys

import pya

top_name = os.environ["TOP"]
empty_allowed = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# DEF WITH THE KIT'S LAYER MAP
# LEF paths count from the DEF's folder, so every LEF is given here in full. A partition whose LEF is not found
# becomes an empty cell of no size, and its mirrored copies then land beside their places.
technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# CELLS FROM THE KIT'S GDS
# The abstracts from LEF are emptied and refilled from the cell libraries. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in os.environ["CELL_GDS"].split():
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
    layout.read(path)

# PARTITIONS
# Each partition's cell is filled from its own GDS. Below it, the kit's cells are shared with the top and every
# other cell (its vias) is copied under the partition's name, since the top's vias of the same name may differ.
def copy_tree(source, cell, target, prefix, copied):
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
    for instance in cell.each_inst():
        child = instance.cell
        if child.name in kit_cells or empty_allowed.match(child.name):
            index = layout.cell_by_name(child.name) if layout.has_cell(child.name) else layout.add_cell(child.name)
        elif child.name in copied:
            index = copied[child.name]
        else:
            index = layout.add_cell(f"{prefix}_{child.name}")
            copied[child.name] = index
            copy_tree(source, child, layout.cell(index), prefix, copied)
        array = instance.cell_inst.dup()
        array.cell_index = index
        target.insert(array)


for path in os.environ["PART_GDS"].split():
    source = pya.Layout()
    source.read(path)
    part = source.top_cell()
    if abs(source.dbu - layout.dbu) > 1e-12:
        print(f"gds: error: {path} has a database unit of {source.dbu}, the tile {layout.dbu}")
        sys.exit(1)
    if not layout.has_cell(part.name):
        print(f"gds: error: the tile has no cell {part.name} for {path}")
        sys.exit(1)
    target = layout.cell(part.name)
    target.clear()
    copy_tree(source, part, target, part.name, {})
    print(f"gds: {part.name} from {path}")

# PINS
# Pin shapes stay on the pin datatype and are copied to the drawn metal below, so that a wire from the next level
# meets metal at every pin.
pin_datatype = 251
for info in list(layout.layer_infos()):
    if info.datatype == pin_datatype:
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(layout.layer(info)))

# OUTPUT
# Only the top and the cells below it are written. A macro without a layout (the register file) stays an empty
# cell.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
result.write(os.environ["OUT"])
print(f"gds: wrote {os.environ['OUT']} with {result.cells()} cells")
sys.exit(1 if errors else 0)

import os
import re
import sys

import pya

top_name = os.environ["TOP"]
empty_allowed = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# DEF WITH THE KIT'S LAYER MAP
# The kit's technology file names its LEF relative to the DEF's folder, so the LEF files are given here in full.
technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# CELLS FROM THE KIT'S GDS
# The abstracts from LEF are emptied and refilled from the cell libraries. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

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
# cell, which the next level sees by its LEF.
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

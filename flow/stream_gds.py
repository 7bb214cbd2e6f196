# GDS from a final DEF with the kit's cell layouts merged in, in KLayout (klayout -zz -r)

import re
import sys

import pya

# The platform's .lyt gives the layer map and the pin and label datatypes. Its LEF paths would
# count from the DEF's folder, and a DEF read from elsewhere then loses its vias with only a
# warning, so the LEFs are given here with full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Every cell but the top and the vias is emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

# A cell that no GDS filled stops the stream, unless allow_empty names it (the SRAM, which has no
# layout in the kit).
allowed = re.compile(allow_empty)
missing = [cell.name for cell in stream.each_cell()
           if cell.is_empty() and not allowed.fullmatch(cell.name)]
for name in missing:
    print(f"stream: no layout for cell {name}")
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in orphans:
    print(f"stream: orphan cell {name}")
if missing or orphans:
    sys.exit(1)

stream.write(gds_file)
print(f"stream: {gds_file} with {stream.cells()} cells")

# GDS from a final DEF with the kit's cell layouts merged in, and at the top the partitions' own
# GDS, in KLayout (klayout -zz -r)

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


def content(cell):
    """The shapes and instances of a cell, for a comparison of two cells by value."""
    shapes = []
    for layer in cell.layout().layer_indexes():
        info = cell.layout().get_info(layer)
        shapes += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(layer).each()]
    instances = [f"{cell.layout().cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst()]
    return sorted(shapes), sorted(instances)


# Each partition cell, emptied above, takes the content of the partition's own GDS, cell by cell
# below it. A cell of the partition that the top has too with the same content, such as a kit
# cell, is shared; any other (its vias, which may share a name with the top's) is added under a
# name of its own.
merged = 0
for entry in blocks.split():
    name, path = entry.split("=", 1)
    target = layout.cell(name)
    if target is None:
        print(f"stream: the layout has no cell {name}")
        sys.exit(1)
    source = pya.Layout()
    source.read(path)
    if source.dbu != layout.dbu or source.cell(name) is None:
        print(f"stream: {path} has no cell {name} at a database unit of {layout.dbu}")
        sys.exit(1)
    mapping = {source.cell(name).cell_index(): target.cell_index()}
    shared = added = 0
    for index in source.cell(name).called_cells():
        below = source.cell(index)
        twin = layout.cell(below.name)
        if twin is not None and content(twin) == content(below):
            mapping[index] = twin.cell_index()
            shared += 1
        else:
            fresh = layout.create_cell(f"{name}_{below.name}" if twin is not None else below.name)
            mapping[index] = fresh.cell_index()
            added += 1
    layers = pya.LayerMapping()
    layers.create_full(layout, source)
    for index, into in mapping.items():
        if into == target.cell_index() or layout.cell(into).is_empty():
            for source_layer, layer in layers.table().items():
                layout.cell(into).shapes(layer).insert(source.cell(index).shapes(source_layer))
            for inst in source.cell(index).each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = mapping[inst.cell_index]
                layout.cell(into).insert(array)
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell_index == target.cell_index())
    print(f"stream: {name} from {path}, {placed} instances, {shared} cells shared with the top, {added} added")
    merged += 1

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

# Without dates in its header the same layout always gives the same file, so the stages that
# read the GDS by its content are not redone for nothing.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)
print(f"stream: {gds_file} with {stream.cells()} cells")

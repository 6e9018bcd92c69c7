# GDS of the top from its DEF, for klayout -zz -r with -rd tech=, in_def=, cells=, macros=, top= and out=.
# The DEF is read with the platform's technology file, whose layer map gives the GDS layers.

import sys

import pya


def fill(target_layout, source_layout, source_cell, done):
    """Define a cell of the target from the source, with the cells below it, by name. A cell that the
    target already defines is used as it is, so no shape is drawn twice."""
    if source_cell.cell_index() in done:
        return done[source_cell.cell_index()]
    target = target_layout.cell(source_cell.name)
    if target is not None and not target.is_empty():
        done[source_cell.cell_index()] = target.cell_index()
        return target.cell_index()
    if target is None:
        target = target_layout.create_cell(source_cell.name)
    for layer in source_layout.layer_indexes():
        shapes = source_cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(target_layout.layer(source_layout.get_info(layer))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = fill(target_layout, source_layout, instance.cell, done)
        target.insert(array)
    done[source_cell.cell_index()] = target.cell_index()
    return target.cell_index()


technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(top)

# The DEF reader draws each LEF macro as its abstract: those cells are emptied and defined again from
# the GDS files, the macros first, then the kit's cells for what is left
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in macros.split() + cells.split():
    source = pya.Layout()
    source.read(path)
    done = {}
    for cell in list(layout.each_cell()):
        if cell.is_empty() and source.cell(cell.name) is not None:
            fill(layout, source, source.cell(cell.name), done)

empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
for name in empty:
    print(f"[ERROR] cell {name} has no layout")

layout.write(out)
print(f"[INFO] {out}: {len(list(top.each_inst()))} instances in {top.name}, {len(empty)} cells without layout")
sys.exit(1 if empty else 0)

# Tile layout in the block's GDS, for klayout -zz -r with -rd top= and tile=

import sys

import pya


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[str(layout.get_info(layer))] = count
    return counts


block = pya.Layout()
block.read(top)
tile_layout = pya.Layout()
tile_layout.read(tile)

errors = []
root = block.cell("ccal_top")
if root is None:
    sys.exit(f"[ERROR] {top} has no cell ccal_top")
empty = sorted({block.cell(index).name for index in root.called_cells() if block.cell(index).is_empty()})
errors += [f"cell {name} has no layout" for name in empty]

# A stream without the tile's GDS leaves the tile's cell empty
placed = block.cell("ccal_tile")
if placed is None:
    errors.append("ccal_top places no ccal_tile")
else:
    instances = sum(1 for instance in root.each_inst() if instance.cell.name == "ccal_tile")
    if instances != 8:
        errors.append(f"ccal_top places {instances} ccal_tile instances, expected 8")
    expected = shape_counts(tile_layout, tile_layout.cell("ccal_tile"))
    found = shape_counts(block, placed)
    for layer in sorted(set(expected) | set(found)):
        if expected.get(layer, 0) != found.get(layer, 0):
            errors.append(f"ccal_tile layer {layer}: {found.get(layer, 0)} shapes in the block, {expected.get(layer, 0)} in the tile's GDS")
    print(f"[INFO] ccal_tile in {top}: {sum(found.values())} shapes on {len(found)} layers")

for error in errors:
    print(f"[ERROR] {error}")
sys.exit(1 if errors else 0)

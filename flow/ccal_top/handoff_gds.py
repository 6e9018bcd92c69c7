# Tile layout in the block's GDS, for klayout -zz -r with -rd top=, tile=, top_cell= and tile_cell=

import sys

import pya


# KLayout exits with 0 from sys.exit with a message, so the message is printed and the exit is 1
def stop(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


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


for setting in ("top", "tile", "top_cell", "tile_cell"):
    if setting not in globals():
        stop(f"no -rd {setting}=")

block = pya.Layout()
block.read(top)
tile_layout = pya.Layout()
tile_layout.read(tile)

errors = []
root = block.cell(top_cell)
if root is None:
    stop(f"{top} has no cell {top_cell}")
empty = sorted({block.cell(index).name for index in root.called_cells() if block.cell(index).is_empty()})
errors += [f"cell {name} has no layout" for name in empty]

# A stream without the tile's GDS leaves the tile's cell empty
placed = block.cell(tile_cell)
if placed is None:
    errors.append(f"{top_cell} places no {tile_cell}")
elif tile_layout.cell(tile_cell) is None:
    errors.append(f"{tile} has no cell {tile_cell}")
else:
    instances = sum(1 for instance in root.each_inst() if instance.cell.name == tile_cell)
    if instances != 8:
        errors.append(f"{top_cell} places {instances} {tile_cell} instances, expected 8")
    expected = shape_counts(tile_layout, tile_layout.cell(tile_cell))
    found = shape_counts(block, placed)
    for layer in sorted(set(expected) | set(found)):
        if expected.get(layer, 0) != found.get(layer, 0):
            errors.append(f"{tile_cell} layer {layer}: {found.get(layer, 0)} shapes in the block, {expected.get(layer, 0)} in the tile's GDS")
    print(f"[INFO] {tile_cell} in {top}: {sum(found.values())} shapes on {len(found)} layers")

for error in errors:
    print(f"[ERROR] {error}")
sys.exit(1 if errors else 0)

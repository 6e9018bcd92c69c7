# Picture of the top from the instance boxes that the placement and final stages write,
# for klayout -zz -r with -rd boxes= and out=

import klayout.db as db
import klayout.lay as lay

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ccal_top")
kinds = {
    "die": (picture.layer(1, 0), 0x303030, False),
    "tile": (picture.layer(2, 0), 0xced4da, True),
    "buffer": (picture.layer(3, 0), 0x1971c2, True),
    "tap": (picture.layer(4, 0), 0xadb5bd, True),
    "cell": (picture.layer(5, 0), 0xe8590c, True),
    "clock": (picture.layer(6, 0), 0x2f9e44, True),
}
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        canvas.shapes(kinds[kind][0]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    layer = picture.get_info(node.layer_index()).layer
    for index, colour, filled in kinds.values():
        if picture.get_info(index).layer == layer:
            props = node.dup()
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if filled else 1
            props.width = 1
            view.set_layer_properties(iterator, props)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 220)

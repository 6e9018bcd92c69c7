# Picture of the tile's GDS for the run records, for klayout -zz -r with -rd gds= and out=
# Only the routing layers are drawn, each in a flat colour, which keeps the PNG small.

import klayout.db as db
import klayout.lay as lay

colours = {
    "M2": 0x74c0fc, "M3": 0x63e6be, "M4": 0xffd43b, "M5": 0xff8787, "M6": 0xb197fc, "M7": 0x495057,
}
numbers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for name, number in numbers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 460)

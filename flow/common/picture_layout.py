# Picture of a routed block from its GDS, metal layers only (klayout -zz -r)

import os

import klayout.lay as lay

# GDS layers of M2 to M5, each in a colour of its own
colours = {(20, 0): 0x90b0f0, (30, 0): 0x90d0a0, (40, 0): 0xf0a0a0, (50, 0): 0xc0a0e0}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["PICTURE_PROPERTIES"])
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours.get((properties.source_layer, properties.source_datatype))
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.transparent = True
        properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("PICTURE_WIDTH", "900")),
                int(os.environ.get("PICTURE_HEIGHT", "700")))

import pya

# Layers drawn, bottom first: datatype 0 of each routing metal, then the SRAM outlines.
layers = [
    ("Metal2", 10, 0xd04040),
    ("Metal3", 30, 0x3070d0),
    ("Metal4", 50, 0x30a040),
    ("Metal5", 67, 0xd0a020),
    ("TopMetal1", 126, 0x808080),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for name, number, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, int(width), int(height))

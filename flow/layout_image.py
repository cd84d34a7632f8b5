import pya

colors = {
    "die": (0x000000, 0x000000, 1),
    "core": (0x808080, 0x808080, 1),
    "keepout": (0xc04000, 0xf0b090, 0),
    "blockage": (0x90c090, 0xd0f0d0, 0),
    "macro": (0x404040, 0xb0b0b0, 0),
    "cell": (0x3060a0, 0x3060a0, 0),
    "flop": (0x10a030, 0x10a030, 0),
    "pin": (0xd00000, 0xd00000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("oolong_qp")
layers = {}
for number, kind in enumerate(colors):
    layers[kind] = layout.layer(number + 1, 0)

with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 4000, y0 - 4000, x1 + 4000, y1 + 4000
        shape = pya.Box(x0, y0, x1, y1)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1),
                                                     pya.Point(x0, y1), pya.Point(x0, y0)], 2000))
        else:
            top.shapes(layers[kind]).insert(shape)
        if kind == "macro":
            top.shapes(layers[kind]).insert(pya.Text(fields[5], pya.Trans((x0 + x1) // 2, (y0 + y1) // 2)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "oolong_qp"
for kind, (frame, fill, pattern) in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))

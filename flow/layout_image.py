import re

import pya

colors = {
    "die": (0x000000, 0x000000, 1),
    "core": (0x808080, 0x808080, 1),
    "keepout": (0xc04000, 0xf0b090, 0),
    "blockage": (0x90c090, 0xd0f0d0, 0),
    "macro": (0x404040, 0xb0b0b0, 0),
    "cell": (0x3060a0, 0x3060a0, 0),
    "flop": (0x10a030, 0x10a030, 0),
    "clock": (0xd020c0, 0xd020c0, 0),
    "strap": (0xd0a020, 0xd0a020, 0),
    "pin": (0xd00000, 0xd00000, 0),
}

# Sized labels, a key and a title are drawn only when a label height (um) is given. Without it the
# picture is the placement picture as before, with bitmap macro names and the given image height.
label_height = float(globals().get("labels", 0))
heading = globals().get("title", "")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("oolong_qp")
layers = {}
for number, kind in enumerate(colors):
    layers[kind] = layout.layer(number + 1, 0)

die = None
kinds = set()
strap_layer = ""
macros = []
pins = []
straps = []
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        kind = fields[0]
        kinds.add(kind)
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if kind == "pin":
            if len(fields) > 5:
                pins.append((fields[5], (x0 + x1) // 2, (y0 + y1) // 2))
            x0, y0, x1, y1 = x0 - 4000, y0 - 4000, x1 + 4000, y1 + 4000
        shape = pya.Box(x0, y0, x1, y1)
        if kind == "strap" and label_height:
            straps.append(shape)
            strap_layer = fields[5]
        elif kind in ("die", "core"):
            if kind == "die":
                die = shape
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1),
                                                     pya.Point(x0, y1), pya.Point(x0, y0)], 2000))
        else:
            top.shapes(layers[kind]).insert(shape)
        if kind == "macro":
            macros.append((fields[5], shape))
            if not label_height:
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


# LABELLED PICTURE
def qcolor(rgb, alpha=255):
    return pya.QColor((rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255, alpha)


def labelled_picture():
    # Text is painted onto the rendered image with Qt, because the layout fonts are either a fixed-size
    # bitmap or capitals only. This needs klayout -z with QT_QPA_PLATFORM=offscreen, since batch mode
    # (-b) has no font support and crashes on the first label.
    font = pya.QFont("DejaVu Sans")
    if pya.QFontInfo(font).family() != "DejaVu Sans":
        raise RuntimeError("layout_image: font DejaVu Sans not found")

    # PIN GROUPS
    # Ports are grouped by interface on each edge, and groups closer than 20 um share a label.
    interfaces = [("ld_", "load stream"), ("res_", "result stream"), ("s_axi_", "AXI4-Lite"), ("scan_", "scan"),
                  ("test_mode", "scan")]
    spans = {}
    for name, x, y in pins:
        port = re.sub(r"\[\d+\]$", "", name)
        group = next((title for prefix, title in interfaces if port.startswith(prefix)), port)
        distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distance, key=distance.get)
        along = x if edge in ("north", "south") else y
        low, high = spans.get((edge, group), (along, along))
        spans[(edge, group)] = (min(low, along), max(high, along))

    labels = []
    for edge in ("west", "east", "south", "north"):
        merged = []
        edge_spans = sorted((low, high, group) for (side, group), (low, high) in spans.items() if side == edge)
        for low, high, group in edge_spans:
            if merged and low - merged[-1][1] < 20000:
                merged[-1][1] = max(merged[-1][1], high)
                merged[-1][2].append(group)
            else:
                merged.append([low, high, [group]])
        labels += [(edge, (low + high) / 2, ", ".join(dict.fromkeys(groups))) for low, high, groups in merged]

    # FRAME AND SCALE
    # The scale follows from the width: the die and a label's room on the west and east sides.
    room = int(label_height * 1000 * 2)
    scale = int(width) / (die.width() + 2 * room)
    size = max(10, round(label_height * 1000 * scale))
    font.setPixelSize(size)
    metrics = pya.QFontMetrics(font)
    key_font = pya.QFont(font)
    key_font.setPixelSize(round(size * 0.8))
    key_metrics = pya.QFontMetrics(key_font)

    names = {
        "macro": "SRAM macro",
        "keepout": "keep-out",
        "blockage": "soft blockage",
        "cell": "standard cell",
        "flop": "scan flop",
        "clock": "clock tree cell",
        "strap": "power strap",
        "pin": "pin",
    }
    if strap_layer:
        names["strap"] = f"{strap_layer} strap"
    entries = [(kind, names[kind]) for kind in names if kind in kinds]

    # The key starts at the die's west side and wraps at the picture's east side.
    left_px = round(room * scale)
    right_px = int(width) - left_px // 2
    swatch = key_metrics.height()
    rows = [[]]
    x = left_px
    for kind, name in entries:
        step = swatch + swatch // 2 + key_metrics.horizontalAdvance(name) + swatch * 3 // 2
        if x + step - swatch * 3 // 2 > right_px and rows[-1]:
            rows.append([])
            x = left_px
        rows[-1].append((x, kind, name))
        x += step
    south = any(edge == "south" for edge, _, _ in labels)
    key_px = round(swatch * 1.8) * len(rows) + 2 * swatch
    bottom_px = (2 * size if south else size // 2) + key_px
    bounds = pya.Box(die.left - room, die.bottom - round(bottom_px / scale), die.right + room, die.top + room)
    height = round(int(width) * bounds.height() / bounds.width())
    view.zoom_box(bounds.to_dtype(layout.dbu))
    picture = view.get_image(int(width), height)

    def pixel(x, y):
        return (round((x - bounds.left) * int(width) / bounds.width()),
                round((bounds.top - y) * height / bounds.height()))

    painter = pya.QPainter(picture)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    painter.setPen(pya.QColor(0, 0, 0))

    # Straps are painted over everything at part opacity, so the cells and macros below stay visible.
    strap_color = qcolor(colors["strap"][1], 150)
    for strap in straps:
        x0, y0 = pixel(strap.left, strap.top)
        x1, y1 = pixel(strap.right, strap.bottom)
        painter.fillRect(x0, y0, max(1, x1 - x0), max(1, y1 - y0), strap_color)

    def paint(string, x, y, anchor="center", rotate=False, face=None):
        face = face or font
        painter.setFont(face)
        measure = pya.QFontMetrics(face)
        length = measure.horizontalAdvance(string)
        offset = {"left": 0, "center": -length // 2, "right": -length}[anchor]
        painter.save()
        painter.translate(x, y)
        if rotate:
            painter.rotate(-90)
        painter.drawText(offset, (measure.ascent() - measure.descent()) // 2, string)
        painter.restore()

    for name, shape in macros:
        paint(name, *pixel(shape.center().x, shape.center().y))

    die_left, die_top = pixel(die.left, die.top)
    die_right, die_bottom = pixel(die.right, die.bottom)
    gap = size // 2 + 8
    for edge, center, string in labels:
        length = metrics.horizontalAdvance(string)
        if edge in ("north", "south"):
            x = min(max(pixel(center, 0)[0], die_left + length // 2), die_right - length // 2)
            paint(string, x, die_top - gap - size // 2 if edge == "north" else die_bottom + gap + size // 2)
        else:
            y = min(max(pixel(0, center)[1], die_top + length // 2), die_bottom - length // 2)
            paint(string, die_left - gap - size // 2 if edge == "west" else die_right + gap + size // 2, y, rotate=True)

    # KEY, TITLE AND SCALE BAR
    row_y = die_bottom + (2 * size if south else size // 2) + swatch
    for row in rows:
        for x, kind, name in row:
            frame, fill, _ = colors[kind]
            painter.fillRect(x, row_y - swatch // 2, swatch, swatch, strap_color if kind == "strap" else qcolor(fill))
            painter.setPen(strap_color if kind == "strap" else qcolor(frame))
            painter.drawRect(x, row_y - swatch // 2, swatch, swatch)
            painter.setPen(pya.QColor(0, 0, 0))
            paint(name, x + swatch + swatch // 2, row_y, anchor="left", face=key_font)
        row_y += round(swatch * 1.8)
    if heading:
        paint(heading, left_px, row_y, anchor="left", face=key_font)
    bar = round(500000 * scale)
    painter.fillRect(die_right - bar, row_y - swatch // 6, bar, swatch // 3, pya.QColor(0, 0, 0))
    paint("500 um", die_right - bar - swatch // 2, row_y, anchor="right", face=key_font)
    painter.end()

    picture.setText("Software", "flow/layout_image.tcl, flow/layout_image.py")
    if not picture.save(image, "PNG"):
        raise RuntimeError(f"layout_image: cannot write {image}")


if label_height:
    labelled_picture()
else:
    view.zoom_fit()
    view.save_image(image, int(width), int(height))

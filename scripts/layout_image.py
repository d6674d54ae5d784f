"""Draw the rectangles that write_layout_boxes lists into a PNG.

klayout -b -r scripts/layout_image.py -rd boxes=FILE -rd out=FILE.png [-rd width=600]

A box of kind "die" named "window" sets the part that is drawn.
"""

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", 600))
palette = ["#4e79a7", "#f28e2b", "#59a14f", "#e15759", "#76b7b2", "#edc948", "#b07aa1", "#ff9da7", "#9c755f",
           "#86bcb6", "#d37295", "#8cd17d", "#499894", "#f1ce63", "#a0cbe8"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
order = []


def layer(kind, group):
    key = (kind, group if kind in ("cell", "wire") else "")
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        order.append(key)
    return layers[key]


# straps first, so that the cells are drawn over them
with open(boxes) as handle:
    lines = sorted(handle, key=lambda line: not line.startswith("strap"))
    for line in lines:
        kind, group, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layer(kind, group)).insert(box)
        if kind == "die" and group == "window":
            window = box

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

# wires of a change, by layer
wire_colors = {"Metal1": 0x1f77b4, "Metal2": 0xd62728, "Metal3": 0x2ca02c, "Metal4": 0x9467bd, "Metal5": 0xff7f0e}

# the window's frame and the background cells first, the change over them
order.sort(key=lambda key: ("die", "other", "macro", "strap", "cell", "used", "wire", "pin").index(key[0])
           if key[0] in ("die", "other", "macro", "strap", "cell", "used", "wire", "pin") else 99)

cells = 0
for kind, group in order:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[(kind, group)] + 1}/0@{index + 1}"
    properties.dither_pattern = 0
    if kind == "die":
        properties.fill_color = properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif kind == "cell":
        color = int(palette[cells % len(palette)][1:], 16)
        cells += 1
        properties.fill_color = properties.frame_color = color
    elif kind == "macro":
        properties.fill_color = properties.frame_color = 0x7f7f7f
    elif kind == "strap":
        properties.fill_color = properties.frame_color = 0xb0b0b0
    elif kind == "other":
        properties.fill_color = properties.frame_color = 0xd8d8d8
    elif kind == "used":
        properties.fill_color = properties.frame_color = 0x000000
    elif kind == "wire":
        properties.fill_color = properties.frame_color = wire_colors.get(group, 0x17becf)
    else:
        properties.fill_color = properties.frame_color = 0xd00000
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
window = globals().get("window")
if window is not None:
    view.zoom_box(window)
    box = window
else:
    view.zoom_fit()
    box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"{out}: {width} x {height} pixels")

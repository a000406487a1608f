"""Draw the placed design's outlines into a PNG with KLayout.

klayout -zz -r flow/scripts/place_image.py -rd boxes=BOXES.txt -rd image=PNG
"""
import pya

styles = {
    "die": (0x202020, 0x808080, 1),
    "core": (0x202020, 0xa0a0a0, 1),
    "cell": (0x4a7fb5, 0x4a7fb5, 0),
    "flop": (0x63b35f, 0x63b35f, 0),
    "tap": (0x707070, 0x707070, 0),
    "soft": (0xe0c050, 0xe0c050, 2),
    "keepout": (0xd04040, 0xd04040, 2),
    "macro": (0xc070d0, 0xffffff, 0),
    "pin": (0xffffff, 0xffffff, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lanark_atx")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#000000")
for kind, (fill, frame, stipple) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1260)

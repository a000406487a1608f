# picture of a GDS for the README and run records: klayout -zz -r flow/scripts/layout_image.py -rd gds=FILE -rd image=FILE.png
import pya

# routing layers only (ASAP7 GDS numbers of M2 to M7), so that cells and fill do not cover the wires
shown = {20, 30, 40, 50, 60, 70}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(image, 800, 620)

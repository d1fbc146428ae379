# BIU routed layout picture

import os

import pya

source = os.environ["BIU_GDS"]
picture = os.environ["BIU_PNG"]

# Open the GDS flat, on a white background
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(source, True)
view.max_hier()
view.zoom_fit()

# Show the signal layers M2 to M7 and the outline. The grid's M8 and M9
# straps would cover the rest.
shown = {20, 30, 40, 50, 60, 70, 235}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = None
    if node.layer_index() >= 0:
        info = view.cellview(node.cellview()).layout().get_info(node.layer_index())
    node.visible = info is not None and info.layer in shown and info.datatype == 0
    layers.next()
view.save_image(picture, 560, 840)

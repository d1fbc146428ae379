# BIU layout picture

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
source = os.environ["BIU_DEF"]
picture = os.environ["BIU_PNG"]

# Read the DEF over the kit's and the macros' abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(platform, "fakeram_256x64.lef"),
    os.path.join(platform, "fakeregfile_64x64.lef"),
]
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(source, options)
top = placed.top_cell()

# Draw each instance as a box, colored by kind
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("biu")
kinds = {
    "outline": ("#000000", 0),
    "logic": ("#4caf50", 1),
    "flop": ("#ff9800", 2),
    "macro": ("#1e88e5", 3),
    "pin": ("#e53935", 4),
}
layers = {name: picture_layout.layer(number, 0) for name, (color, number) in kinds.items()}

canvas.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("TAPCELL") or not (name.startswith("fake") or "_ASAP7_75t_" in name):
        continue
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith(("SDF", "DFF", "DLL")):
        kind = "flop"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(instance.bbox())

for index in placed.layer_indexes():
    if placed.get_info(index).name in ("M5.PIN", "M6.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(300, 300))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.max_hier()
for layer in view.each_layer():
    for name, (color, number) in kinds.items():
        if layer.source_layer == number:
            layer.fill_color = int(color[1:], 16)
            layer.frame_color = int(color[1:], 16)
            layer.dither_pattern = 1 if name == "outline" else 0
view.zoom_fit()
view.save_image(picture, 400, 600)
print(f"Wrote {picture}")

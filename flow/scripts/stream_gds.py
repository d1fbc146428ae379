# BIU GDS stream

import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source = os.environ["BIU_DEF"]
target = os.environ["BIU_GDS"]
design = "biu"

# Load the platform's layer map and name the LEFs by absolute path, since
# the technology file's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(lef, "fakeram_256x64.lef"),
    os.path.join(lef, "fakeregfile_64x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

print(f"Reading {source}")
layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    print(f"Error: {source} holds no cell {design}")
    sys.exit(1)

# Empty the cells that the DEF read from LEF, keeping the vias, and take
# the cells' layouts from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
    print(f"Reading {path}")
    layout.read(path)

# Draw each port's pin shape on its metal layer as well. The DEF reader
# puts pins on the pin datatype only, where the router's wire may not reach
# the whole shape.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or not info.name.endswith(".PIN"):
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(metal).insert(shapes)
print(f"Copied {copied} pin shapes to their metal layers")

# Copy the design's tree alone into the stream
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# Stop on a cell with no layout, other than the macros' abstracts
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name):
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    print(f"Error: {errors} errors, {target} not written")
    sys.exit(1)

stream.write(target)
print(f"Wrote {target}: {sum(1 for _ in stream_top.each_inst())} instances in {design}")

# BIU GDS view check

import os
import re
import sys

import pya

views = os.environ["BIU_CHECK_VIEWS"]
out = os.environ["BIU_CHECK_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
failed = 0


def verdict(name, problems):
    global failed
    if problems:
        print(f"FAIL {name}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")
        failed += 1
    else:
        print(f"ok   {name}")


# Read the database's die and pins
reference = os.path.join(out, "reference.txt")
if not os.path.exists(reference):
    sys.exit(f"{reference} is missing: run the layout step first")
dbu = None
die = None
pins = {}
with open(reference) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:]]
        elif fields[0] == "pin":
            layer = fields[2]
            box = [int(value) for value in fields[3:7]]
            pins.setdefault(fields[1], []).append((layer, box))

# Name the label layers from the kit's layer map
technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
label_layers = {}
for name, layer, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", technology):
    label_layers[(int(layer), int(datatype))] = name

gds = os.path.join(views, "biu.gds")
if not os.path.exists(gds):
    sys.exit(f"{gds} is missing")
print(f"check_gds: reading {gds}")
layout = pya.Layout()
layout.read(gds)
scale = 1 / (layout.dbu * dbu)

# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != ["biu"]:
    problems.append(f"top cells {tops}, expected biu alone")
top = layout.cell("biu")
if top is not None:
    box = top.bbox()
    found = [box.left, box.bottom, box.right, box.top]
    expected = [round(value * scale) for value in die]
    if found != expected:
        problems.append(f"outline {found}, the die is {expected} (GDS units)")
verdict("GDS holds the block biu on the die", problems)
if top is None:
    sys.exit(1)

# Every port's label on its pin layer, inside one of its pin shapes
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((layer, text.x, text.y))
problems = []
for name, shapes in pins.items():
    if name not in labels:
        problems.append(f"pin {name} has no label")
        continue
    placed = False
    for layer, x, y in labels[name]:
        for pin_layer, box in shapes:
            x0, y0, x1, y1 = [value * scale for value in box]
            if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                placed = True
    if not placed:
        problems.append(f"pin {name}: labels {labels[name]} lie on no pin shape {shapes}")
for name in labels:
    if name not in pins:
        problems.append(f"label {name} names no pin of the database")
verdict(f"GDS labels every one of the {len(pins)} pins on its layer and shape", problems)

# Cells that the kit ships without a layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print(f"note: cells without layout in the GDS: {' '.join(empty)}")

print(f"check_views gds: {2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)

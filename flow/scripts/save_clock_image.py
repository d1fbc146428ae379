# BIU clock tree picture

import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
source = os.environ["BIU_DEF"]
picture = os.environ["BIU_PNG"]
clock = os.environ.get("BIU_CLOCK", "core_clk")

# Read the size, class and output pins of every master
lef_files = [
    *sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(platform, "fakeram_256x64.lef"),
    os.path.join(platform, "fakeregfile_64x64.lef"),
]
sizes = {}
blocks = set()
outputs = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                outputs[master] = set()
            elif master is None:
                continue
            elif words == ["END", master]:
                master = None
            elif words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)

# Read the die, the placed cells, the clock port and the nets from the DEF.
# Only the connections ahead of a net's first option are kept, so that a
# routed DEF can be read as well.
print(f"Reading {source}")
with open(source) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
corners = [float(value) / units for value in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]
die = pya.DBox(*corners)


# Return the text of one section of the DEF
def section(name):
    start = text.index(f"\n{name} ")
    return text[text.index("\n", start + 1) + 1:text.index(f"\nEND {name}", start)]


cells = {}
for statement in section("COMPONENTS").split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if match:
        name, master, x, y, orientation = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        cells[name] = (master, pya.DBox(left, bottom, left + width, bottom + height))

port = re.search(r"-\s+" + re.escape(clock) + r"\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("PINS"), re.S)
if port is None:
    raise SystemExit(f"Error: {source} has no placed port {clock}")
root = pya.DPoint(float(port.group(1)) / units, float(port.group(2)) / units)

loads = {}
driven = {}
root_net = None
for statement in section("NETS").split(";"):
    head = statement.split("+", 1)[0]
    match = re.match(r"\s*-\s+(\S+)", head)
    if not match:
        continue
    net = match.group(1)
    for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if name == "PIN":
            if pin == clock:
                root_net = net
        elif name in cells and pin in outputs.get(cells[name][0], ()):
            driven.setdefault(name, []).append(net)
        elif name in cells:
            loads.setdefault(net, []).append(name)
if root_net is None:
    raise SystemExit(f"Error: no net of {source} connects to the port {clock}")
print(f"Read {len(cells)} cells and {len(loads)} nets")

# Walk the tree from the port through buffers, inverters and clock gates.
# Every other load is a sink.
kinds = {}
lines = {"trunk": [], "branch": [], "free": [], "gated": []}
sinks = {"free": [], "gated": []}
macro_sinks = []
tree = [(root_net, root, False, 0)]
depth = 0
while tree:
    net, start, gated, level = tree.pop()
    depth = max(depth, level)
    below = [name for name in loads.get(net, []) if re.match(r"(BUF|INV|ICG)", cells[name][0])]
    leaves = [name for name in loads.get(net, []) if name not in below]
    if leaves:
        role = "gated" if gated else "free"
    else:
        role = "branch" if gated else "trunk"
    for name in loads.get(net, []):
        lines[role].append((start, cells[name][1].center()))
    for name in leaves:
        if cells[name][0] in blocks:
            macro_sinks.append(name)
        else:
            sinks["gated" if gated else "free"].append(cells[name][1].center())
    for name in below:
        master = cells[name][0]
        if master.startswith("ICG"):
            kind = "clock gate"
        elif not driven.get(name):
            kind = "dummy load"
        elif "delay" in name:
            kind = "delay buffer"
        elif any(cells[load][0] in blocks for output in driven.get(name, []) for load in loads.get(output, [])):
            kind = "macro clock driver"
        else:
            kind = "clock buffer"
        kinds.setdefault(kind, []).append(cells[name][1].center())
        for output in driven.get(name, []):
            tree.append((output, cells[name][1].center(), gated or kind == "clock gate", level + 1))
flops = len(sinks["free"]) + len(sinks["gated"])
print(f"{clock}: depth {depth}, {flops} flop sinks ({len(sinks['gated'])} gated), {len(macro_sinks)} macro clock pins")
for kind in sorted(kinds):
    print(f"  {kind:20s} {len(kinds[kind]):6d}")

# Fit the die into the picture with room for the title and the legend
width, height = 700, 1050
margin_side, margin_top, margin_bottom = 24, 40, 135
pixel = max(die.width() / (width - 2 * margin_side), die.height() / (height - margin_top - margin_bottom))
left = die.center().x - width * pixel / 2
world = pya.DBox(left, die.top + margin_top * pixel - height * pixel, left + width * pixel, die.top + margin_top * pixel)

# Collect the picture's layers in drawing order, the last on top
picture_layout = pya.Layout()
picture_layout.dbu = 0.001
canvas = picture_layout.create_cell("biu")
styles = []


def add_layer(fill, frame=None, dither=0, line_width=1):
    index = picture_layout.layer(len(styles) + 1, 0)
    styles.append((fill, frame if frame else fill, dither, line_width))
    return canvas.shapes(index)


def add_text(shapes, text, x, y, halign, valign):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


# Draw the outline and the macros lightly
outline = add_layer("#000000", dither=1, line_width=1)
outline.insert(die)
macro_boxes = add_layer("#e9eef5", "#a9b8cc")
macros = []
for name, (master, box) in cells.items():
    if master in blocks:
        macro_boxes.insert(box)
        macros.append((name.rsplit("/", 1)[0], box))

# Draw the nets as lines from each driver to its loads, the leaves first
# and the trunk on top, with the sinks as dots under the branch lines
net_styles = {
    "free": ("#a9dde6", 1, "free-running leaf nets"),
    "gated": ("#f7cba3", 1, "gated leaf nets"),
    "branch": ("#b35300", 1, "nets below a gate"),
    "trunk": ("#202020", 2, "trunk nets"),
}
sink_styles = {"free": ("#1499a8", "free-running flop"), "gated": ("#e07a1f", "gated flop")}
net_layers = {}
sink_layers = {}
dot = 1.0 * pixel
for role in ("free", "gated", "branch", "trunk"):
    color, line_width, label = net_styles[role]
    net_layers[role] = add_layer(color, line_width=line_width)
    for start, end in lines[role]:
        net_layers[role].insert(pya.DEdge(start, end))
    if role == "gated":
        for branch, (color, label) in sink_styles.items():
            sink_layers[branch] = add_layer(color)
            for point in sinks[branch]:
                sink_layers[branch].insert(pya.DBox(point.x - dot, point.y - dot, point.x + dot, point.y + dot))

# Mark the tree cells by kind, the gates on top
kind_styles = {
    "dummy load": ("#8c8c8c", None, 1.5),
    "clock buffer": ("#3456c8", None, 1.5),
    "delay buffer": ("#9b30d9", None, 2.5),
    "macro clock driver": ("#2ca02c", "#000000", 3.5),
    "clock gate": ("#d62728", "#000000", 3.5),
}
kind_layers = {}
for kind, (color, frame, half) in kind_styles.items():
    kind_layers[kind] = add_layer(color, frame)
    for point in kinds.get(kind, []):
        kind_layers[kind].insert(pya.DBox(point.x - half * pixel, point.y - half * pixel, point.x + half * pixel, point.y + half * pixel))
root_layer = add_layer("#000000")
root_layer.insert(pya.DBox(root.x - 5 * pixel, root.y - 6 * pixel, root.x + 5 * pixel, root.y))

# Name the macros by their wrappers on plates over the tree, kept inside
# the die
char_width = 8.0
plates = add_layer("#ffffff", "#a9b8cc")
macro_names = add_layer("#5d6e83")
for name, box in macros:
    half = (len(name) * char_width / 2 + 3) * pixel
    x = min(max(box.center().x, die.left + half + pixel), die.right - half - pixel)
    y = box.top - 12 * pixel
    plates.insert(pya.DBox(x - half, y - 7 * pixel, x + half, y + 7 * pixel))
    add_text(macro_names, name, x, y, pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)

# Write the title over the die
titles = add_layer("#000000")
title = f"{clock} tree: {sum(len(points) for points in kinds.values())} cells, depth {depth}, {flops} flops, {len(macro_sinks)} macro clock pins"
add_text(titles, title, die.left, die.top + 20 * pixel, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)

# Draw the legend under the die, one column each for cells, sinks and nets
columns = [
    [(root_layer, f"port {clock}"), *[(kind_layers[kind], f"{kind} ({len(kinds.get(kind, []))})") for kind in kind_styles]],
    [(sink_layers[branch], f"{sink_styles[branch][1]} ({len(sinks[branch])})") for branch in ("free", "gated")],
    [(net_layers[role], net_styles[role][2]) for role in ("trunk", "branch", "free", "gated")],
]
legend_texts = add_layer("#000000")
column_width = 230
rows = max(len(column) for column in columns)
for column, entries in enumerate(columns):
    for row, (layer, label) in enumerate(entries):
        x = world.left + (20 + column * column_width) * pixel
        y = world.bottom + (14 + (rows - 1 - row) * 18) * pixel
        if layer in net_layers.values():
            layer.insert(pya.DEdge(x, y, x + 14 * pixel, y))
        else:
            layer.insert(pya.DBox(x + 3 * pixel, y - 4 * pixel, x + 11 * pixel, y + 4 * pixel))
        add_text(legend_texts, label, x + 18 * pixel, y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)

# Render with oversampling
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.show_layout(picture_layout, False)
view.max_hier()
for layer in view.each_layer():
    fill, frame, dither, line_width = styles[layer.source_layer - 1]
    layer.fill_color = int(fill[1:], 16)
    layer.frame_color = int(frame[1:], 16)
    layer.dither_pattern = dither
    layer.width = line_width
view.save_image_with_options(picture, width, height, 0, 3, 1 / 3, world, False)
print(f"Wrote {picture}")

# BIU routed layout picture

import glob
import os
import re

import numpy
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
source = os.environ["BIU_DEF"]
picture = os.environ["BIU_PNG"]

# Read the DEF over the kit's and the macros' abstracts. Special wires and
# vias get datatypes of their own, so that only the signal wires are drawn.
lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(platform, "fakeram_256x64.lef"),
    os.path.join(platform, "fakeregfile_64x64.lef"),
]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.special_routing_datatype = 10
config.via_geometry_datatype = 11
print(f"Reading {source}")
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
die = pya.Box()
for shape in top.shapes(layers["OUTLINE"]).each():
    die += shape.bbox()
die = die.to_dtype(layout.dbu)

# Find the macro masters by their LEF class
blocks = set()
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)

# Fit the die into the picture with room for the pin labels and the legend
width, height = 700, 1050
margin_side, margin_top, margin_bottom = 84, 70, 130
pixel = max(die.width() / (width - 2 * margin_side), die.height() / (height - margin_top - margin_bottom))
left = die.center().x - width * pixel / 2

# The layout view's own font is 7.7 pixels a character at this
# oversampling, and no other font can be drawn in batch mode
char_width = 7.7
text_height = 11.0

# Collect the picture's layers in drawing order, the last on top
picture_layout = pya.Layout()
picture_layout.dbu = layout.dbu
canvas = picture_layout.create_cell(top.name)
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


# Copy the signal wires of M2 to M7 into a layout of their own, one layer
# for each pair of metals
wire_layout = pya.Layout()
wire_layout.dbu = layout.dbu
wire_cell = wire_layout.create_cell(top.name)
wire_pairs = [(("M2", "M3"), "#8a8a8a", 0.35), (("M4", "M5"), "#2f74c0", 0.5), (("M6", "M7"), "#e8742a", 0.6)]
wire_counts = []
for number, (metals, color, strength) in enumerate(wire_pairs):
    target = wire_cell.shapes(wire_layout.layer(number + 1, 0))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in metals and info.datatype == 0:
            target.insert(top.shapes(index))
    wire_counts.append(target.size())
    print(f"Found {target.size()} signal wire shapes on {metals[0]} and {metals[1]}")
if not sum(wire_counts):
    print("The DEF holds no routed signal wires")

# Draw the outline and the macros, one color for each master
outline = add_layer("#000000", dither=1, line_width=2)
outline.insert(die)
macro_colors = ["#3f6fb0", "#2f8f83", "#8a5aa8"]
masters = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.name in blocks})
macro_layers = {master: add_layer(macro_colors[number % len(macro_colors)], "#1a1a1a") for number, master in enumerate(masters)}
macros = []
for instance in top.each_inst():
    if instance.cell.name in blocks:
        box = instance.dbbox()
        macro_layers[instance.cell.name].insert(box)
        name = str(instance.property("name"))
        macros.append((name.rsplit("/", 1)[0], box))
print(f"Found {len(macros)} macros: {', '.join(sorted(name for name, box in macros))}")

# Name each macro by its wrapper instance, on a plate over its centre and
# kept inside the die
plates = add_layer("#ffffff", "#1a1a1a")
macro_names = add_layer("#000000")
for name, box in macros:
    half = (len(name) * char_width / 2 + 3) * pixel
    x = min(max(box.center().x, die.left + half + 2 * pixel), die.right - half - 2 * pixel)
    y = box.center().y
    plates.insert(pya.DBox(x - half, y - 8 * pixel, x + half, y + 8 * pixel))
    add_text(macro_names, name, x, y, pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)

# Collect the signal ports by edge and by the first word of their names.
# Supply pins sit on the grid layers and are left out with the grid.
groups = {}
for layer_name, index in layers.items():
    if not layer_name.endswith(".LABEL") or layer_name.split(".")[0] in ("M8", "M9"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        point = shape.dtext.position()
        distances = {
            "north": die.top - point.y,
            "south": point.y - die.bottom,
            "west": point.x - die.left,
            "east": die.right - point.x,
        }
        edge = min(distances, key=distances.get)
        base = re.sub(r"\[\d+\]$", "", shape.dtext.string)
        word = base.split("_")[0]
        along = point.x if edge in ("north", "south") else point.y
        groups.setdefault((edge, word), []).append((along, base))

# Name a group by its prefix, or split it into its ports when it holds only
# one or two
parts = []
for (edge, word), pins in groups.items():
    bases = sorted({base for along, base in pins})
    if len(bases) <= 2:
        parts += [(edge, base, [along for along, name in pins if name == base]) for base in bases]
    else:
        parts.append((edge, word + "_", [along for along, base in pins]))
parts.sort(key=lambda part: min(part[2]))
pin_colors = ["#c62828", "#1565c0", "#2e7d32", "#6a1b9a", "#ef6c00", "#00838f", "#ad1457", "#4e342e"]
colors = {}
for number, (edge, text, alongs) in enumerate(parts):
    colors[(edge, text)] = pin_colors[number % len(pin_colors)]
    print(f"  {edge:5s} {text:10s} {len(alongs):4d} pins from {min(alongs):8.2f} to {max(alongs):8.2f} um")

# Put groups whose pins overlap along an edge under one bracket, with their
# names in one line
clusters = []
for edge in ("north", "south", "west", "east"):
    for part_edge, text, alongs in parts:
        if part_edge != edge:
            continue
        if clusters and clusters[-1]["edge"] == edge and min(alongs) <= clusters[-1]["high"] + 3 * pixel:
            clusters[-1]["parts"].append((text, alongs))
            clusters[-1]["high"] = max(clusters[-1]["high"], max(alongs))
        else:
            clusters.append({"edge": edge, "low": min(alongs), "high": max(alongs), "parts": [(text, alongs)]})


# Return a point at a distance along an edge and some pixels outside it
def outside(edge, along, pixels):
    if edge == "north":
        return along, die.top + pixels * pixel
    if edge == "south":
        return along, die.bottom - pixels * pixel
    if edge == "west":
        return die.left - pixels * pixel, along
    return die.right + pixels * pixel, along


# Tell whether an interval along an edge meets one in a list
def meets(interval, intervals):
    return any(interval[0] < end and interval[1] > start for start, end in intervals)


# Give each bracket a row outward from its edge and a side for its names.
# The widest brackets take the rows next to the edge, names share no room in
# a row, and a bracket's legs cross no name nearer the edge.
line_height = 13
rows = {}
for cluster in sorted(clusters, key=lambda cluster: cluster["low"] - cluster["high"]):
    edge, low, high = cluster["edge"], cluster["low"], cluster["high"]
    texts = [text for text, alongs in cluster["parts"]]
    middle = (low + high) / 2
    if edge in ("north", "south"):
        length = (sum(len(text) for text in texts) + 2 * (len(texts) - 1)) * char_width * pixel
        depth = text_height + 6
    else:
        length = len(texts) * line_height * pixel
        depth = max(len(text) for text in texts) * char_width + 10
    pad = 6 * pixel
    legs = [(low - 3 * pixel, low + 3 * pixel), (high - 3 * pixel, high + 3 * pixel)]
    edge_rows = rows.setdefault(edge, [])
    choice = (len(edge_rows), middle - length / 2, (middle - length / 2, middle + length / 2), (low, high))
    for row in range(len(edge_rows) + 1):
        taken = edge_rows[row]["taken"] if row < len(edge_rows) else []
        starts = (middle - length / 2, middle - length, middle)
        fits = [start for start in starts if not meets((min(low, start - pad), max(high, start + length + pad)), taken)]
        if fits and not any(meets(leg, entry["names"]) for entry in edge_rows[:row] for leg in legs):
            start = fits[0]
            choice = (row, start, (start - pad, start + length + pad), (min(low, start - pad), max(high, start + length + pad)))
            break
    row, start, name, span = choice
    if row == len(edge_rows):
        edge_rows.append({"depth": 0, "taken": [], "names": []})
    edge_rows[row]["depth"] = max(edge_rows[row]["depth"], depth)
    edge_rows[row]["taken"].append(span)
    edge_rows[row]["names"].append(name)
    for entry in edge_rows[:row]:
        entry["taken"].extend(legs)
    cluster["row"] = row
    cluster["start"] = start

# Draw the pins as ticks outside the die in the colors of their groups,
# then each bracket and its names
tick = 7
pin_layers = {}
for color in pin_colors:
    pin_layers[color] = (add_layer(color), add_layer(color))
shared_brackets = add_layer("#404040")
for cluster in clusters:
    edge, low, high = cluster["edge"], cluster["low"], cluster["high"]
    spread = 0.6 * pixel
    for text, alongs in cluster["parts"]:
        ticks = pin_layers[colors[(edge, text)]][0]
        for along in alongs:
            x0, y0 = outside(edge, along, 0)
            x1, y1 = outside(edge, along, tick)
            if edge in ("north", "south"):
                ticks.insert(pya.DBox(along - spread, min(y0, y1), along + spread, max(y0, y1)))
            else:
                ticks.insert(pya.DBox(min(x0, x1), along - spread, max(x0, x1), along + spread))

    offset = tick + 3 + sum(entry["depth"] for entry in rows[edge][:cluster["row"]])
    bracket = [outside(edge, low, tick), outside(edge, low, offset), outside(edge, high, offset), outside(edge, high, tick)]
    first = cluster["parts"][0][0]
    target = pin_layers[colors[(edge, first)]][0] if len(cluster["parts"]) == 1 else shared_brackets
    target.insert(pya.DPath([pya.DPoint(*point) for point in bracket], 1.2 * pixel))

    position = cluster["start"]
    for number, (text, alongs) in enumerate(cluster["parts"]):
        names = pin_layers[colors[(edge, text)]][1]
        last = number == len(cluster["parts"]) - 1
        if edge in ("north", "south"):
            x, y = outside(edge, position, offset + 3)
            valign = pya.VAlign.VAlignBottom if edge == "north" else pya.VAlign.VAlignTop
            add_text(names, text if last else text + ",", x, y, pya.HAlign.HAlignLeft, valign)
            position += (len(text) + 2) * char_width * pixel
        else:
            x, y = outside(edge, position + (len(cluster["parts"]) - number - 0.5) * line_height * pixel, offset + 3)
            halign = pya.HAlign.HAlignRight if edge == "west" else pya.HAlign.HAlignLeft
            add_text(names, text, x, y, halign, pya.VAlign.VAlignCenter)


# Tint a legend swatch like a fully covered pixel of wires
def wire_tint(color, strength):
    rgb = [int(color[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 + (value - 255) * strength):02x}" for value in rgb)


# Draw the legend under the south labels
legend_boxes = {}
legend_texts = add_layer("#000000")
entries = [("outline", "die outline"), *[(master, master) for master in masters], ("pins", "port pins by group")]
for (metals, color, strength), count in zip(wire_pairs, wire_counts):
    if count:
        entries.append((wire_tint(color, strength), f"{metals[0]} and {metals[1]} signal wires"))
if not sum(wire_counts):
    entries.append((None, "no signal wires in this DEF"))
column_width = 230
south = tick + 3 + sum(entry["depth"] for entry in rows.get("south", []))
north = tick + 3 + sum(entry["depth"] for entry in rows.get("north", []))
legend_top = die.bottom - (south + 30) * pixel
for number, (key, text) in enumerate(entries):
    x = left + (20 + (number % 3) * column_width) * pixel
    y = legend_top - (number // 3) * 20 * pixel
    swatch = pya.DBox(x, y - 6 * pixel, x + 12 * pixel, y + 6 * pixel)
    if key == "outline":
        outline.insert(swatch)
    elif key in macro_layers:
        macro_layers[key].insert(swatch)
    elif key == "pins":
        pin_layers[pin_colors[0]][0].insert(swatch)
    elif key is not None:
        legend_boxes.setdefault(key, add_layer(key, "#9e9e9e")).insert(swatch)
    add_text(legend_texts, text, x + 17 * pixel, y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)

# Center the die, its labels and the legend in the picture
content_top = die.top + (north + 10) * pixel
content_bottom = legend_top - ((len(entries) - 1) // 3 * 20 + 10) * pixel
middle = (content_top + content_bottom) / 2
world = pya.DBox(left, middle - height * pixel / 2, left + width * pixel, middle + height * pixel / 2)


# Render a view into an array of RGB pixels, top row first. Qt stores a
# BMP without compression, bottom row first and in BGR order.
def render(view, columns, rows, oversampling):
    image = view.get_image_with_options(columns, rows, 0, oversampling, 1 / oversampling, world, False)
    buffer = pya.QBuffer()
    buffer.open(pya.QIODevice.WriteOnly)
    image.save(buffer, "BMP")
    data = buffer.data
    offset = int.from_bytes(data[10:14], "little")
    stride = (columns * 3 + 3) // 4 * 4
    pixels = numpy.frombuffer(data, numpy.uint8, rows * stride, offset).reshape(rows, stride)
    return pixels[::-1, :columns * 3].reshape(rows, columns, 3)[:, :, ::-1].astype(float)


# Measure the wire cover of each picture pixel on a finer grid. Drawn at the
# picture's own size every wire fills whole pixels, so a routed core would
# come out as one flat color.
fine = 4
wire_view = pya.LayoutView()
wire_view.set_config("background-color", "#ffffff")
wire_view.set_config("grid-visible", "false")
wire_view.show_layout(wire_layout, False)
wire_view.max_hier()
background = numpy.full((height, width, 3), 255.0)
for number, (metals, color, strength) in enumerate(wire_pairs):
    if not wire_counts[number]:
        continue
    for layer in wire_view.each_layer():
        layer.visible = layer.source_layer == number + 1
        layer.fill_color = 0
        layer.frame_color = 0
        layer.dither_pattern = 0
    print(f"Drawing {metals[0]} and {metals[1]}")
    dark = render(wire_view, width * fine, height * fine, 1)[:, :, 1] < 128
    cover = dark.reshape(height, fine, width, fine).mean(axis=(1, 3))
    alpha = strength * cover ** 0.6
    rgb = numpy.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], float)
    background = background * (1 - alpha[:, :, None]) + rgb * alpha[:, :, None]

# Draw the outline, macros and labels over the wires. Rendering them on white
# and on black gives each pixel's opacity.
view = pya.LayoutView()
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
view.set_config("background-color", "#ffffff")
on_white = render(view, width, height, 3)
view.set_config("background-color", "#000000")
on_black = render(view, width, height, 3)
opacity = 1 - (on_white - on_black).mean(axis=2, keepdims=True) / 255
result = numpy.clip(on_black + background * (1 - opacity), 0, 255).astype(numpy.uint8)

image = pya.QImage()
image.loadFromData(f"P6 {width} {height} 255\n".encode() + result.tobytes())
image.save(picture, "PNG")
print(f"Wrote {picture}")

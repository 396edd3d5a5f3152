"""Picture of the congestion maps that scripts/congestion_map.tcl writes: Metal2 and Metal3 in the upper row,
Metal4 and Metal5 in the lower one, each gcell coloured by its usage in percent of its capacity.

    klayout -zz -r scripts/congestion_picture.py -rd maps=DIR -rd png=FILE.png

Stops with an error if a map is missing or empty.
"""

import csv
import os
import sys

import pya

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BINS = [  # upper bound of usage in percent, colour, label
    (40.0, 0xf0f0f0, "under 40%"),
    (60.0, 0xc6dbef, "40 to 60%"),
    (80.0, 0x6baed6, "60 to 80%"),
    (100.0, 0xfd8d3c, "80 to 100%"),
    (float("inf"), 0xd62728, "over 100%"),
]


def fail(message):
    sys.stderr.write("congestion_picture: %s\n" % message)
    sys.exit(1)


for variable in ("maps", "png"):
    if variable not in globals():
        fail("usage: klayout -zz -r congestion_picture.py -rd maps=DIR -rd png=FILE.png")

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("congestion")
layer_of = {}


def layer(key):
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[key]


def write(text, height, x, y):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    region.move(round(x / layout.dbu) - box.left, round(y / layout.dbu) - box.center().y)
    top.shapes(layer("text")).insert(region)


maps_read = {}
width = 0.0
height = 0.0
for name in LAYERS:
    path = os.path.join(maps, "congestion_%s.csv" % name)
    if not os.path.isfile(path):
        fail("no map %s" % path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail("the map %s is empty" % path)
    maps_read[name] = rows
    width = max(width, max(float(row["x1_um"]) for row in rows))
    height = max(height, max(float(row["y1_um"]) for row in rows))
for number, name in enumerate(LAYERS):
    offset = (number % 2) * (width + 150)
    lift = (1 - number // 2) * (height + 200)
    for row in maps_read[name]:
        value = float(row["usage_pct"])
        index = next(number for number, (bound, _, _) in enumerate(BINS) if value < bound)
        box = pya.DBox(float(row["x0_um"]) + offset, float(row["y0_um"]) + lift,
                       float(row["x1_um"]) + offset, float(row["y1_um"]) + lift)
        top.shapes(layer("bin%d" % index)).insert(box)
    top.shapes(layer("frame")).insert(pya.DBox(offset, lift, offset + width, lift + height))
    write(name, 60, offset, lift + height + 60)

for index, (_, _, label) in enumerate(BINS):
    x = index * 500.0
    top.shapes(layer("bin%d" % index)).insert(pya.DBox(x, -140, x + 60, -80))
    write(label, 50, x + 90, -110)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [("bin%d" % index, color, color, 0) for index, (_, color, _) in enumerate(BINS)]
styles += [("frame", 0xffffff, 0x000000, 1), ("text", 0x000000, 0x000000, 0)]
for key, fill, frame, dither in styles:
    if key not in layer_of:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer_of[key]).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = top.dbbox().enlarged(40, 40)
pixels = 2400
view.save_image_with_options(png, pixels, round(pixels * box.height() / box.width()), 0, 2, 0, box, False)
print("congestion_picture: %s" % png)

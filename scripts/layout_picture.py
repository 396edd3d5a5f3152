import os
import re
import sys
from collections import Counter

import pya


def fail(message):
    sys.stderr.write("layout_picture: %s\n" % message)
    sys.exit(1)


def section(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not start or not end:
        fail("no %s section in %s" % (name, layout_def))
    return text[start.end():end.start()]


# ARGUMENTS
for variable in ("layout_def", "png"):
    if variable not in globals():
        fail("usage: klayout -zz -r layout_picture.py -rd layout_def=FILE.def -rd png=FILE.png [-rd pixels=WIDTH]")
if not os.path.isfile(layout_def):
    fail("no DEF at %s" % layout_def)

# DEF
with open(layout_def) as handle:
    text = handle.read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not units or not die:
    fail("no UNITS or DIEAREA in %s" % layout_def)
units = int(units.group(1))
die = pya.Box(*[int(value) for value in die.groups()])

component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b", re.S)
placed = []
for statement in section(text, "COMPONENTS").split(";"):
    if not statement.strip():
        continue
    match = component.search(statement)
    if not match:
        fail("component not placed or not understood: %s" % " ".join(statement.split())[:120])
    name, master, x, y, orient = match.groups()
    placed.append((name, master, int(x), int(y), orient))

connection = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
net_cells = {}
for statement in section(text, "NETS").split(";"):
    head = statement.split("+", 1)[0].split()
    if not head:
        continue
    if head[0] != "-":
        fail("net not understood: %s" % " ".join(head)[:120])
    cells = [cell for cell, pin in connection.findall(" ".join(head[2:])) if cell != "PIN"]
    net_cells[head[1]] = sorted(set(cells))
del text

# CELL SIZES
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "sg13g2_stdcell.lef")]
lef_files += sorted({os.path.join(sram, master + ".lef") for _, master, _, _, _ in placed
                     if master.startswith("RM_IHPSG13")})
sizes = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail("no LEF at %s" % path)
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))

# UNITS
# Lanes get a colour each as they are found, so the picture follows LANES.
groups = [
    ("transmit", "transmit path and taps", 0x1f77b4, r"u_tx_front|u_tx_dpd|u_table\d"),
    ("adc", "ADC front end", 0x17becf, r"u_adc_front"),
    ("control", "AHB slave, control and crossings", 0xff7f0e,
     r"u_ahb|u_access_cdc|u_event_cdc|u_core_ctrl|u_core_rst_sync"),
    ("capture", "capture", 0x2ca02c, r"u_engine\.u_capture(?:_x|_y)?"),
    ("regfile", "lane register file", 0xd62728, r"u_engine\.u_regfile"),
    ("lane", "MAC lane", None, r"u_engine\.u_lane\[(\d+)\]"),
    ("sequencer", "solver sequencer", 0x8c564b, r"u_engine\.u_seq"),
    ("engine", "rest of the engine", 0xbcbd22, r"u_engine"),
]
lane_colors = [0x9467bd, 0xe377c2, 0x6a3d9a, 0xf768a1, 0x4b2d7f, 0xc994c7]
infrastructure = ("infrastructure", "clock tree, repair buffers, ties", 0xb4b4b4)
anonymous = re.compile(r"_\d+_$")

unit_of = {}
unknown = []
macros = []
lanes = set()
for name, master, x, y, orient in placed:
    plain = name.replace("\\", "")
    if master.startswith("RM_IHPSG13"):
        macros.append((plain, master, x, y, orient))
        continue
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if master.startswith(("sg13g2_tie", "sg13g2_antenna")):
        unit_of[name] = "infrastructure"
        continue
    if anonymous.match(plain):
        unit_of[name] = None
        continue
    if not plain.startswith("u_"):
        unit_of[name] = "infrastructure"
        continue
    for key, _, _, pattern in groups:
        match = re.match(r"(?:%s)(?:[./]|$)" % pattern, plain)
        if match:
            if key == "lane":
                key = "lane%s" % match.group(1)
                lanes.add(int(match.group(1)))
            unit_of[name] = key
            break
    else:
        unknown.append(plain)
if unknown:
    fail("%d cells of no known unit, first %s" % (len(unknown), unknown[0]))

# UNNAMED LOGIC
# Synthesis flattened the engine and top level, so their gates lost the
# hierarchy. Each takes the unit that most of its neighbours belong to,
# round by round. Nets above 16 cells (resets, enables, selects) do not vote.
cell_nets = {}
for net, cells in net_cells.items():
    if 2 <= len(cells) <= 16:
        for cell in cells:
            cell_nets.setdefault(cell, []).append(net)
pending = sorted(name for name, key in unit_of.items() if key is None)
unnamed = len(pending)
while pending:
    found = {}
    for cell in pending:
        votes = Counter()
        for net in cell_nets.get(cell, []):
            for other in net_cells[net]:
                key = unit_of.get(other)
                if key and key != "infrastructure":
                    votes[key] += 1
        if votes:
            found[cell] = max(sorted(votes), key=lambda key: votes[key])
    if not found:
        break
    unit_of.update(found)
    pending = [cell for cell in pending if cell not in found]
for cell in pending:
    unit_of[cell] = "infrastructure"

legend = []
for key, label, color, _ in groups:
    if key == "lane":
        if not lanes:
            fail("no cell of a MAC lane in %s" % layout_def)
        for lane in sorted(lanes):
            legend.append(("lane%d" % lane, "MAC lane %d" % lane, lane_colors[lane % len(lane_colors)]))
    else:
        legend.append((key, label, color))
legend.append(infrastructure)
counts = Counter(unit_of.values())
for key, label, _ in legend:
    if key != "infrastructure" and counts[key] == 0:
        fail("no cell of the %s in %s" % (label, layout_def))
print("layout_picture: %d cells, %d unnamed, %d of them placed in a unit by their nets"
      % (len(unit_of), unnamed, unnamed - len(pending)))

# MACROS
# Each macro is labelled with its wrapper instance (u_table0.macro is table0).
roles = ["table0", "table1", "table2", "gram", "capture_x", "capture_y"]
macro_boxes = {}
for plain, master, x, y, orient in macros:
    role = re.search(r"u_(\w+)\.macro$", plain)
    if not role or master not in sizes:
        fail("SRAM %s (%s) has no role or no LEF size" % (plain, master))
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macro_boxes[role.group(1)] = pya.Box(x, y, x + width, y + height)
missing = [role for role in roles if role not in macro_boxes]
if missing:
    fail("no SRAM for %s in %s" % (", ".join(missing), layout_def))

# Channel is the widest gap between neighbouring tables in the table row.
tables = sorted((macro_boxes[role] for role in roles[:3]), key=lambda box: box.left)
channel = max((pya.Box(left.right, max(left.bottom, right.bottom), right.left, min(left.top, right.top))
               for left, right in zip(tables, tables[1:])), key=lambda box: box.width())

# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dpd_top")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def write(string, height, x, y, key, align="left"):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / units / generator.dheight())
    box = region.bbox()
    dx = x - box.left if align == "left" else x - box.center().x
    region.move(dx, y - box.center().y)
    top.shapes(layer(key)).insert(region)
    return region.bbox()


for key, _, _ in legend:
    layer(key)
for name, master, x, y, orient in placed:
    key = unit_of.get(name)
    if key:
        width, height = sizes.get(master, (None, None))
        if width is None:
            fail("no LEF size for %s (%s)" % (name.replace("\\", ""), master))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layer(key)).insert(pya.Box(x, y, x + width, y + height))

top.shapes(layer("die")).insert(die)
for role, box in macro_boxes.items():
    top.shapes(layer("macro")).insert(box)
    write(role, 28 * units, box.center().x, box.center().y, "macro_text", "center")

top.shapes(layer("channel")).insert(channel)
caption = write("channel", 18 * units, channel.center().x, channel.top - 20 * units, "channel_text", "center")
top.shapes(layer("label_back")).insert(caption.enlarged(4 * units, 4 * units))

# Legend in rows of three below the die
columns = 3
column_width = die.width() // columns
swatch = 22 * units
entries = [("macro", "SRAM macro"), ("channel", "table row channel")]
entries += [(key, "%s (%s cells)" % (label, format(counts[key], ","))) for key, label, _ in legend]
for index, (key, label) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 60 * units - (index // columns) * 40 * units
    top.shapes(layer(key)).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    write(label, 18 * units, x + swatch + 12 * units, y, "legend_text")

# VIEW
styles = {key: (color, color, 0, 0) for key, _, color in legend}
styles.update({
    "die": (0xffffff, 0x000000, 1, 2),
    "macro": (0xeceff4, 0x2e3440, 0, 2),
    "macro_text": (0x2e3440, 0x2e3440, 0, 0),
    "channel": (0xffffff, 0x000000, 1, 3),
    "label_back": (0xffffff, 0xffffff, 0, 0),
    "channel_text": (0x000000, 0x000000, 0, 0),
    "legend_text": (0x000000, 0x000000, 0, 0),
})
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["die"] + [key for key, _, _ in legend] + ["macro", "macro_text", "channel", "label_back",
                                                  "channel_text", "legend_text"]
for key in order:
    fill, frame, dither, width = styles[key]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layers[key]).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

width = int(pixels) if "pixels" in globals() else 2000
box = top.dbbox().enlarged(20, 20)
view.save_image_with_options(png, width, round(width * box.height() / box.width()), 0, 2, 0, box, False)

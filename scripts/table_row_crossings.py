"""Nets that cross the table row of a routed layout, by opening.

    python3 scripts/table_row_crossings.py final.def

The table row is the three table SRAMs side by side (u_table0, u_table1, u_table2). A net crosses it where one of
its vertical wires spans the row's middle line. Each crossing net is counted once, in the opening that holds its
crossing: the west margin, the gap between table0 and table1, the channel between table1 and table2, the east
margin, or over a table. The floorplan shares the row's spare width between the gap and the channel in proportion
to these counts. Exits 1 if the file has no routed net or no table row.
"""

import os
import re
import sys


def fail(message):
    sys.exit(f"TABLE ROW CROSSINGS FAIL: {message}")


if len(sys.argv) != 2:
    fail("usage: table_row_crossings.py DEF")
text = open(sys.argv[1]).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("no UNITS line")
dbu = int(units[1])

# Tables: origin from COMPONENTS, size from the kit's LEF of their master
tables = {}
for match in re.finditer(r"^\s*- (\S*u_table(\d)\S*) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) N\b", text, re.M):
    tables[int(match[2])] = (match[3], int(match[4]) / dbu, int(match[5]) / dbu)
if sorted(tables) != [0, 1, 2]:
    fail(f"tables found: {sorted(tables)}")

master = {name for name, x, y in tables.values()}
if len(master) != 1:
    fail(f"the tables use several masters: {sorted(master)}")
master = master.pop()
lef_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", master + ".lef")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(lef_path).read())
if not size:
    fail(f"no SIZE in {lef_path}")
width, height = float(size[1]), float(size[2])
y_mid = tables[0][2] + height / 2
edges = [(tables[i][1], tables[i][1] + width) for i in range(3)]
openings = [
    ("west margin", float("-inf"), edges[0][0]),
    ("table0", *edges[0]),
    ("gap", edges[0][1], edges[1][0]),
    ("table1", *edges[1]),
    ("channel", edges[1][1], edges[2][0]),
    ("table2", *edges[2]),
    ("east margin", edges[2][1], float("inf")),
]

nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not nets_section:
    fail("no NETS section")
counts = {name: 0 for name, _, _ in openings}
routed = 0
for net in nets_section[1].split(";\n"):
    if "ROUTED" not in net:
        continue
    routed += 1
    found = None
    # Each wire is a layer and a list of points; a vertical piece keeps x and changes y
    for wire in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", wire)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px) / dbu
            ny = y if py == "*" else int(py) / dbu
            if x is not None and nx == x and min(y, ny) < y_mid < max(y, ny):
                found = x
                break
            x, y = nx, ny
        if found is not None:
            break
    if found is None:
        continue
    for name, x0, x1 in openings:
        if x0 <= found < x1:
            counts[name] += 1
            break
if routed == 0:
    fail("no routed net")

print(f"{sys.argv[1]}: {routed} routed nets; table row from y = {tables[0][2]:.2f} um, {height:.2f} um high")
print(f"gap {edges[0][1]:.2f} to {edges[1][0]:.2f} um, channel {edges[1][1]:.2f} to {edges[2][0]:.2f} um")
for name, _, _ in openings:
    print(f"{name:12s} {counts[name]:5d} nets")
print(f"crossing nets: gap {counts['gap']}, channel {counts['channel']}, total {sum(counts.values())}")

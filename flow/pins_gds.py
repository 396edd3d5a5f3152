# Copies the block's own pin shapes in the top cell onto the drawing datatype of each metal, which
# is the one that the DRC and LVS decks read:
#   klayout -zz -rd input=IN.gds -rd output=OUT.gds -r flow/pins_gds.py
import pya

# Metal1 to Metal5, TopMetal1 and TopMetal2
METALS = [8, 10, 30, 50, 67, 126, 134]
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for number in METALS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    region = pya.Region(top.shapes(pins))
    covered = pya.Region(top.shapes(drawing))
    missing = region - covered
    top.shapes(drawing).insert(missing)
    copied += missing.count()
print(f"Copied {copied} pin shapes onto the drawing layers")

layout.write(output)

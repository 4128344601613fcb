import sys

import pya

lef_file, macro, gds_file = sys.argv[1:4]

# The kit's GDS layers of the routing metals, drawing purpose
metal_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# The standard cells' GDS use 0.25 nm. A file of another unit read after them changes the merged
# layout's unit, and the cells' shapes are then rounded.
layout = pya.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(macro)

# SUPPLY PIN SHAPES
# Only the supply ports are drawn. The signal pins are 24 nm squares, below the deck's minimum M4
# width (64 M4.W.5 markers in the slice), and the obstructions stand for the macro's inside.
inside_macro = False
inside_port = False
supply_pin = False
layer = None
shapes = 0
for line in open(lef_file):
    words = line.split()
    if words[:2] == ["MACRO", macro]:
        inside_macro = True
    elif not inside_macro:
        continue
    elif words[:2] == ["END", macro]:
        inside_macro = False
    elif words[:1] == ["PIN"]:
        supply_pin = False
    elif words[:1] == ["USE"]:
        supply_pin = words[1] in ("POWER", "GROUND")
    elif words[:1] == ["PORT"]:
        inside_port = supply_pin
    elif inside_port and words[:1] == ["END"]:
        inside_port = False
    elif inside_port and words[:1] == ["LAYER"]:
        layer = layout.layer(metal_layers[words[1]], 0)
    elif inside_port and words[:1] == ["RECT"]:
        left, bottom, right, top = (float(value) for value in words[1:5])
        cell.shapes(layer).insert(pya.DBox(left, bottom, right, top))
        shapes += 1

if shapes == 0:
    sys.exit(f"macro_pins: no supply pin shapes of {macro} in {lef_file}")
layout.write(gds_file)
print(f"macro_pins: {shapes} supply pin shapes of {macro} written to {gds_file}")

import sys

import klayout.db as db

# sky130 metal layers: the router's pins are on datatype 16, the metal that
# joins them to the wires of a parent must also be on the drawing datatype 20
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
copied = 0
for name, number in METALS.items():
    pin = layout.find_layer(number, PIN_DATATYPE)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
layout.write(path)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING_DATATYPE}")
if copied == 0:
    sys.exit("gds_pins: the top cell has no pin shapes on datatype 16")

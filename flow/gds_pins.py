"""Draws every port shape of the GDS on its metal layer as well."""
# The flow writes port shapes on the pin datatype (16) only, so a wire that ends at the block's
# edge would stop short of metal. Each pin shape is copied to the drawing datatype (20).
import sys

import klayout.db as db

PIN = 16
DRAWING = 20
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
copied = 0
for number, name in METALS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    shapes = top.shapes(pin)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"{name}: {shapes.size()} pin shapes")
layout.write(path)
print(f"{copied} pin shapes copied to datatype {DRAWING} in {path}")

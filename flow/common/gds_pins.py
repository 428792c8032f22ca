# ============================================================================
# gds_pins.py - pin shapes copied onto their metal in the GDS
# ============================================================================

import pya

# Metal layers of the platform's GDS map, drawing and pin purposes.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING = 0
PIN = 251

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

layout.write(output)
print(f"gds pins: {copied} pin shapes of {top.name} copied onto their metal, written to {output}")

# ==========================================================================
# gds_pins.py   Hand-off GDS with drawn metal under every pin
# ==========================================================================

# Usage: python flow/gds_pins.py INPUT_GDS OUTPUT_GDS
# On sky130 a block's pins must also be drawn on the metal's drawing
# datatype, or the level above can end its wires short of them. A pin shape
# that the drawing datatype does not fully cover is copied there. When none
# is missing the GDS is copied byte for byte.

import shutil
import sys

import klayout.db as db

pin_datatype = 16
drawing_datatype = 20
metal_layers = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

input_gds, output_gds = sys.argv[1:3]

layout = db.Layout()
layout.read(input_gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_pins: {input_gds} has {len(tops)} top cells")
top = tops[0]

# --------------------------------------------------------------------------
# Pins without drawn metal
# --------------------------------------------------------------------------

copied = {}
pins = 0
for number, name in metal_layers.items():
    pin_layer = layout.find_layer(number, pin_datatype)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, drawing_datatype)
    missing = []
    for shape in top.shapes(pin_layer).each():
        pins += 1
        pin = db.Region(shape.polygon)
        drawn = db.Region(top.begin_shapes_rec_overlapping(drawing_layer, shape.bbox()))
        if not (pin - drawn).is_empty():
            missing.append(shape.polygon)
    for polygon in missing:
        top.shapes(drawing_layer).insert(polygon)
    if missing:
        copied[name] = len(missing)

if pins == 0:
    sys.exit(f"gds_pins: {input_gds} has no pin shapes on datatype {pin_datatype}")

# --------------------------------------------------------------------------
# Copy
# --------------------------------------------------------------------------

if copied:
    layout.write(output_gds)
    summary = ", ".join(f"{count} on {name}" for name, count in copied.items())
    print(f"gds_pins: {pins} pin shapes, {summary} copied to datatype {drawing_datatype}, written to {output_gds}")
else:
    shutil.copyfile(input_gds, output_gds)
    print(f"gds_pins: {pins} pin shapes, all drawn already, {input_gds} copied to {output_gds}")

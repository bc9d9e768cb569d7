# ============================================================================
# gds_pins.py : lane pin shapes copied onto drawn metal
# ============================================================================
# The GDS merge writes a port's shape on the metal's pin datatype (251) only.
# The top's router ends its wires on the lane's LEF pins, so the shapes are
# copied to the drawn datatype (0) of the same metal, where they join the
# top's wire in the merged layout.

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE or info.layer not in METALS:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(output)
print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")

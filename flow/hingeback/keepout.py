# ----------------------------------------------------------------------------
# keepout.py
# No-fill marks over the process monitor keep-out
# ----------------------------------------------------------------------------

import math

import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()

# The marks are snapped outward to the kit's 5 nm grid.
grid = 0.005
x0, y0, x1, y1 = (float(value) for value in box.split())
area = pya.DBox(math.floor(x0 / grid) * grid, math.floor(y0 / grid) * grid,
                math.ceil(x1 / grid) * grid, math.ceil(y1 / grid) * grid)

# The fill scripts skip these layers' shapes, so the keep-out stays empty on
# every layer that they fill. GatPoly gets no mark, because the deck allows
# its no-fill mark at most 400 um on a side, and the project's Activ and
# GatPoly fill keeps out of the Activ mark.
for layer, datatype in [(160, 0), (1, 23), (8, 23), (10, 23), (30, 23),
                        (50, 23), (67, 23), (126, 23), (134, 23)]:
    top.shapes(layout.layer(layer, datatype)).insert(area)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)

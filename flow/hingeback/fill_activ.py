# ----------------------------------------------------------------------------
# fill_activ.py
# Activ and GatPoly fill inside the seal ring
# ----------------------------------------------------------------------------

import time

import pya

start = time.time()

# ============================================================================
# Fill unit
# ============================================================================

# A unit is a dummy transistor, a GatPoly:filler bar across an Activ:filler
# square. The bar overhangs the square by 0.25 um (GFil.j asks 0.18) and
# keeps 0.9 um to the next bar (GFil.c asks 0.8).
PITCH_X     = 4.8
PITCH_Y     = 4.6
ACTIV_BOX   = pya.DBox(0.70, 0.60, 4.10, 4.00)
GATPOLY_BOX = pya.DBox(0.45, 1.20, 4.35, 3.40)

# Every unit keeps this distance to the seal ring and to the outline of
# every cell with front-end layers. It is the largest filler spacing in the
# rule deck (AFil.i, Activ:filler to PWell:block).
MARGIN = 1.5

FRONT_END = {1, 5, 6, 7, 14, 26, 28, 31, 32, 46}
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

unit = layout.create_cell("hb_activ_fill")
unit.shapes(layout.layer(1, 22)).insert(ACTIV_BOX)
unit.shapes(layout.layer(5, 22)).insert(GATPOLY_BOX)

# ============================================================================
# Fill area
# ============================================================================

front_end = [index for index in layout.layer_indexes()
             if layout.get_info(index).layer in FRONT_END]
seal = layout.find_layer(*EDGE_SEAL)

# Inside of the seal ring
inside = pya.Region(top.begin_shapes_rec(seal)).merged().holes()

# Cell outlines
blocked = {}
blockage = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    index = cell.cell_index()
    if index not in blocked:
        blocked[index] = (cell.bbox(seal).empty()
                          and any(not cell.bbox(layer).empty() for layer in front_end))
    if blocked[index]:
        blockage.insert(instance.bbox())

# Flat front-end shapes, among them the keep-out's no-fill marks
for layer in front_end:
    blockage.insert(top.shapes(layer))

margin = int(round(MARGIN / dbu))
area = inside.sized(-margin) - blockage.merged().sized(margin)

# ============================================================================
# Fill
# ============================================================================

# The raster starts at the die origin, so that units in neighbouring parts
# of the area keep their spacing across a narrow blockage.
footprint = ACTIV_BOX.to_itype(dbu) + GATPOLY_BOX.to_itype(dbu)
row_step = pya.Vector(int(round(PITCH_X / dbu)), 0)
column_step = pya.Vector(0, int(round(PITCH_Y / dbu)))
top.fill_region(area, unit.cell_index(), footprint, row_step, column_step,
                pya.Point(0, 0), None, pya.Vector(), None)

count = sum(instance.size() for instance in top.each_inst()
            if instance.cell_index == unit.cell_index())
print("fill_activ: %d units, Activ:filler %.0f um2, GatPoly:filler %.0f um2, %.0f s"
      % (count, count * ACTIV_BOX.area(), count * GATPOLY_BOX.area(), time.time() - start))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)

# ----------------------------------------------------------------------------
# fill_metal.py
# Metal1 to Metal5 fill inside the seal ring
# ----------------------------------------------------------------------------

import math
import time

import pya

start = time.time()

# ============================================================================
# Targets
# ============================================================================

# Each tile is filled up to its layer's target share of metal, drawing and
# fill together. Tiles near the keep-out and the ring's corners get the
# higher target, because the windows over them lose area to the empty
# keep-out and to the bond pad strip. Metal1 and Metal2 aim higher, since
# the cell rows leave Metal1 little room and Metal2 has the lowest global
# density.
TILE = 100.0
NEAR = 400.0

TARGETS = {
    # layer   base   near
    8:        (0.45, 0.50),
    10:       (0.45, 0.50),
    30:       (0.40, 0.45),
    50:       (0.40, 0.45),
    67:       (0.40, 0.45),
}

# ============================================================================
# Fill rules
# ============================================================================

# Squares are placed largest first, each size in what the one before left.
# The space between squares is 0.5 um, 0.08 um over the 0.42 um that the
# kit's decks check (MnFil.b). The kit's own 0.6 um cost up to 6 points of
# Metal2 in the densest core window on the shared lattice below. No pattern covers more than 64% of
# open ground, which keeps the bond pad strip well under the 75% window
# limit (MnFil.k).
SIZES       = [4.0, 2.0, 1.0]
FILL_SPACE  = 0.5
METAL_SPACE = 0.425
TRANS_SPACE = 1.005
MAX_SHARE   = 0.64
GRID        = 0.005

FILLER  = 22
BLOCKED = [2, 23, 24]
TRANS   = (26, 0)
NO_FILL = (160, 0)
PAD     = (41, 0)
SEAL    = (39, 0)

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
grid = int(round(GRID / dbu))

width, height = (float(value) for value in die.split())
x0, y0, x1, y1 = (float(value) for value in keepout.split())
keepout_box = pya.DBox(math.floor(x0 / GRID) * GRID, math.floor(y0 / GRID) * GRID,
                       math.ceil(x1 / GRID) * GRID, math.ceil(y1 / GRID) * GRID)

# ============================================================================
# Fill area
# ============================================================================

seal = layout.find_layer(*SEAL)
inside = pya.Region(top.begin_shapes_rec(seal)).merged().holes()
inside -= pya.Region(keepout_box.enlarged(GRID, GRID).to_itype(dbu))
if inside.is_empty():
    raise RuntimeError("no seal ring (%d/%d) in %s" % (SEAL + (input_file,)))

# Tiles near the keep-out and the ring's corner cells
near = pya.Region(keepout_box.enlarged(NEAR, NEAR).to_itype(dbu))
for instance in top.each_inst():
    if instance.cell.name == "sg13g2_Corner":
        near.insert(instance.dbbox().enlarged(NEAR, NEAR).to_itype(dbu))
near.merge()


class TileResults(pya.TileOutputReceiver):

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        if isinstance(value, pya.Region):
            value = value.dup()
        self.values[(ix, iy)] = (tile, value)


def layer_input(processor, name, layer, datatype):
    processor.input(name, layout, top.cell_index(), layout.layer(layer, datatype))


# One pass over the tiles finds every layer's free area, away from drawn
# metal, existing fill, marks, pads and the tile's edge. Half the fill space
# is kept from the edge, so that squares of neighbouring tiles keep theirs.
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = int(globals().get("threads", 4))
processor.tile_size(TILE, TILE)
processor.tile_origin(0, 0)
processor.tile_border(2 * TRANS_SPACE, 2 * TRANS_SPACE)
processor.frame = pya.DBox(0, 0, width, height)
processor.var("inside", inside)
layer_input(processor, "trans", *TRANS)
layer_input(processor, "no_fill", *NO_FILL)
layer_input(processor, "pad", *PAD)

free_areas = {}
drawn_areas = {}
edge = int(round((FILL_SPACE / 2 + GRID) / dbu))
metal_space = int(round(METAL_SPACE / dbu))
fill_space = int(round(FILL_SPACE / dbu)) + grid
trans_space = int(round(TRANS_SPACE / dbu))
script = "var common = (_tile.sized(-%d) & inside) - (trans.sized(%d) + no_fill.sized(%d) + pad.sized(%d));" \
         % (edge, trans_space, grid, metal_space)
for layer in TARGETS:
    layer_input(processor, "drawn%d" % layer, layer, 0)
    layer_input(processor, "filler%d" % layer, layer, FILLER)
    blocked = ["drawn%d.sized(%d)" % (layer, metal_space),
               "filler%d.sized(%d)" % (layer, fill_space)]
    for datatype in BLOCKED:
        layer_input(processor, "blocked%d_%d" % (layer, datatype), layer, datatype)
        blocked.append("blocked%d_%d.sized(%d)" % (layer, datatype, metal_space))
    free_areas[layer] = TileResults()
    drawn_areas[layer] = TileResults()
    processor.output("free%d" % layer, free_areas[layer])
    processor.output("area%d" % layer, drawn_areas[layer])
    script += "_output(free%d, common - (%s), false);" % (layer, " + ".join(blocked))
    script += "_output(area%d, (_tile & (drawn%d + filler%d)).area, false);" % (layer, layer, layer)
processor.queue(script)
processor.execute("fill_metal")
area_time = time.time() - start

# ============================================================================
# Fill
# ============================================================================

# The fill is built in a layout of its own and copied in at the end, since
# every change to the chip's layout makes the next pass update all of it.
fill_layout = pya.Layout()
fill_layout.dbu = dbu
scratch = fill_layout.create_cell("hb_metal_fill_pass")
holder = fill_layout.create_cell("hb_metal_fill")

squares = {}
for layer in TARGETS:
    for size in SIZES:
        cell = fill_layout.create_cell("hb_metal_fill_%d_%d" % (layer, int(size * 1000)))
        cell.shapes(fill_layout.layer(layer, FILLER)).insert(pya.DBox(0, 0, size, size))
        squares[(layer, size)] = cell.cell_index()

# The fill tool places arrays. Each pass goes to a scratch cell, where its
# squares are counted, and the arrays are kept aside for the holder. An
# array's origin follows the free area's corners, which are off the kit's
# 5 nm grid next to slanted edges (seal ring, pads), so it is rounded to
# the grid. Every clearance has one grid step to spare for this.
arrays = []

near_tiles = {key for key, (tile, free) in free_areas[next(iter(TARGETS))].values.items()
              if not near.interacting(pya.Region(tile)).is_empty()}
margin = pya.DVector(FILL_SPACE + GRID, FILL_SPACE + GRID).to_itype(dbu)
summary = []
for layer, (base, dense) in TARGETS.items():
    placed_area = 0.0
    for key, (tile, free) in free_areas[layer].values.items():
        drawn = drawn_areas[layer].values[key][1] * dbu * dbu
        tile_box = tile.to_dtype(dbu)
        target = dense if key in near_tiles else base
        need = target * tile_box.area() - drawn
        for size in SIZES:
            free_area = free.area() * dbu * dbu
            if need < size * size or free_area < size * size:
                break

            # The pitch spreads the squares so that the free area takes about
            # what the tile still needs, and never closer than the fill space.
            share = min(MAX_SHARE, 1.2 * need / free_area)
            pitch = max(size + FILL_SPACE, math.ceil(size / math.sqrt(share) / GRID) * GRID)

            # Polygons that take no square at all come back apart from the
            # rest of what is left, and both go on to the next size.
            left = pya.Region()
            untouched = pya.Region()
            # Each polygon gets a lattice of its own, which fits the most
            # squares into the narrow gaps between wires. Squares of two
            # polygons can then come closer than the fill space, such as on
            # either side of a wire's end (0.41 um corner to corner, MnFil.b,
            # run 038); they are taken out below. One lattice for the whole
            # tile avoided that, but took Metal2's worst window from 31.4%
            # to 25.6%.
            scratch.fill_region(free, squares[(layer, size)],
                                pya.DBox(0, 0, size, size).to_itype(dbu),
                                pya.DVector(pitch, 0).to_itype(dbu), pya.DVector(0, pitch).to_itype(dbu),
                                None, left, margin, untouched)
            count = 0
            for instance in scratch.each_inst():
                count += instance.size()
                array = instance.cell_inst
                shift = array.trans.disp
                array.trans = pya.Trans(pya.Vector(round(shift.x / grid) * grid,
                                                   round(shift.y / grid) * grid))
                arrays.append((layer, size, array))
            scratch.clear_insts()
            added = count * size * size
            need -= added
            placed_area += added
            free = left + untouched
    summary.append((layer, placed_area))

for layer, placed_area in summary:
    print("fill_metal: %d/%d %.0f um2" % (layer, FILLER, placed_area))
print("fill_metal: free area %.0f s, total %.0f s" % (area_time, time.time() - start))

# ============================================================================
# Squares too close to each other
# ============================================================================

# Every pair of squares closer than the fill space, measured corner to
# corner as well, loses one square: the array that holds it is split around
# it. The check is then repeated, and the script fails if any pair is left.
BUCKET = int(round(TILE / dbu))
fill_space_dbu = int(round(FILL_SPACE / dbu))


def lattice(array):
    """Origin, steps and counts of an array or of a single instance."""
    if array.is_regular_array():
        return array.trans.disp, array.a, array.b, array.na, array.nb
    return array.trans.disp, pya.Vector(), pya.Vector(), 1, 1


def array_box(size, array):
    side = int(round(size / dbu))
    disp, step_a, step_b, count_a, count_b = lattice(array)
    box = pya.Box()
    for corner in (disp, disp + step_a * (count_a - 1), disp + step_b * (count_b - 1),
                   disp + step_a * (count_a - 1) + step_b * (count_b - 1)):
        box += pya.Box(corner.x, corner.y, corner.x + side, corner.y + side)
    return box


def index_array(buckets, number, size, array):
    box = array_box(size, array)
    for bx in range(box.left // BUCKET, box.right // BUCKET + 1):
        for by in range(box.bottom // BUCKET, box.top // BUCKET + 1):
            buckets.setdefault((bx, by), []).append(number)


def split_around(size, array, point):
    """The arrays left when the square at point is taken out, or None."""
    side = int(round(size / dbu))
    disp, step_a, step_b, count_a, count_b = lattice(array)
    if not array_box(size, array).contains(point):
        return None
    for i in range(count_a):
        for j in range(count_b):
            corner = disp + step_a * i + step_b * j
            if pya.Box(corner.x, corner.y, corner.x + side, corner.y + side).contains(point):
                break
        else:
            continue
        break
    else:
        return None
    parts = []
    ci = array.cell_index
    if j > 0:
        parts.append(pya.CellInstArray(ci, pya.Trans(disp), step_a, step_b, count_a, j))
    if j < count_b - 1:
        parts.append(pya.CellInstArray(ci, pya.Trans(disp + step_b * (j + 1)), step_a, step_b,
                                       count_a, count_b - j - 1))
    row = disp + step_b * j
    if i > 0:
        parts.append(pya.CellInstArray(ci, pya.Trans(row), step_a, step_b, i, 1))
    if i < count_a - 1:
        parts.append(pya.CellInstArray(ci, pya.Trans(row + step_a * (i + 1)), step_a, step_b,
                                       count_a - i - 1, 1))
    return parts


check_cell = fill_layout.create_cell("hb_metal_fill_check")
for layer in TARGETS:
    entries = [(size, array) for entry_layer, size, array in arrays if entry_layer == layer]
    others = [entry for entry in arrays if entry[0] != layer]
    buckets = {}
    for number, (size, array) in enumerate(entries):
        index_array(buckets, number, size, array)
    removed = 0
    for attempt in range(4):
        check_cell.clear_insts()
        for size, array in entries:
            if array is not None:
                check_cell.insert(array)
        region = pya.Region(check_cell.begin_shapes_rec(fill_layout.layer(layer, FILLER)))
        pairs = region.space_check(fill_space_dbu, False, pya.Metrics.Euclidian)
        if pairs.is_empty():
            break
        if attempt == 3:
            raise RuntimeError("fill_metal: %d/%d squares still closer than %.2f um"
                               % (layer, FILLER, FILL_SPACE))
        for pair in pairs.each():
            point = pair.first.bbox().center()
            key = (point.x // BUCKET, point.y // BUCKET)
            for number in list(buckets.get(key, [])):
                size, array = entries[number]
                if array is None:
                    continue
                parts = split_around(size, array, point)
                if parts is None:
                    continue
                entries[number] = (size, None)
                for part in parts:
                    entries.append((size, part))
                    index_array(buckets, len(entries) - 1, size, part)
                removed += 1
                break
    print("fill_metal: %d/%d %d squares taken out for the fill space" % (layer, FILLER, removed))
    arrays = others + [(layer, size, array) for size, array in entries if array is not None]
fill_layout.delete_cell(check_cell.cell_index())

fill_layout.delete_cell(scratch.cell_index())
for layer, size, array in arrays:
    holder.insert(array)
placed = layout.create_cell("hb_metal_fill")
placed.copy_tree(holder)
top.insert(pya.CellInstArray(placed.cell_index(), pya.Trans()))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)

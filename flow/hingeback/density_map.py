# ----------------------------------------------------------------------------
# density_map.py
# Density of every 800 um window, as table and picture
# ----------------------------------------------------------------------------

import csv
import time

import pya

start = time.time()

# ============================================================================
# Layers and limits
# ============================================================================

# Density is taken over drawing and filler less slits, with the kit's window
# and limits (AFil.g2/g3 and MnFil.h/k in windows, AFil.g/g1, Mn.j/k and
# TMn.c/d over the chip). GatPoly has a global minimum only.
WINDOW = 800.0
STEP   = 400.0

LAYERS = [
    # name        layer  extra datatypes  window min/max  global min/max
    ("Activ",     1,     [22, 20],        (0.25, 0.65),   (0.35, 0.55)),
    ("GatPoly",   5,     [22],            None,           (0.15, None)),
    ("Metal1",    8,     [22],            (0.25, 0.75),   (0.35, 0.60)),
    ("Metal2",    10,    [22],            (0.25, 0.75),   (0.35, 0.60)),
    ("Metal3",    30,    [22],            (0.25, 0.75),   (0.35, 0.60)),
    ("Metal4",    50,    [22],            (0.25, 0.75),   (0.35, 0.60)),
    ("Metal5",    67,    [22],            (0.25, 0.75),   (0.35, 0.60)),
    ("TopMetal1", 126,   [22],            None,           (0.25, 0.70)),
    ("TopMetal2", 134,   [22],            None,           (0.25, 0.70)),
]
SLIT = 24

threads = int(globals().get("threads", 4))
selected = globals().get("layers", "Metal1,Metal2,Metal3,Metal4,Metal5").split(",")
LAYERS = [entry for entry in LAYERS if entry[0] in selected]
if len(LAYERS) != len(selected):
    raise ValueError("unknown layer in '%s'" % ",".join(selected))

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

# ============================================================================
# Chip area and windows
# ============================================================================

# The chip is the prBoundary, else the seal ring's boundary, else the
# layout's extent, as in the kit's density deck.
chip = pya.Region()
for layer, datatype in [(189, 0), (39, 4)]:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        chip = pya.Region(top.begin_shapes_rec(index))
    if not chip.is_empty():
        break
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip.merge()
chip_box = chip.bbox().to_dtype(dbu)


# The deck steps the windows from the chip's lower left corner and adds a
# last row and column flush with the top and right edges.
def window_starts(low, size):
    count = max(1 + int((size - WINDOW) // STEP), 1)
    starts = [low + STEP * index for index in range(count)]
    if size > WINDOW + (count - 1) * STEP:
        starts.append(low + size - WINDOW)
    return starts


x_starts = window_starts(chip_box.left, chip_box.width())
y_starts = window_starts(chip_box.bottom, chip_box.height())
backup_x = x_starts[-1] if (x_starts[-1] - chip_box.left) % STEP else None
backup_y = y_starts[-1] if (y_starts[-1] - chip_box.bottom) % STEP else None


# ============================================================================
# Tile areas
# ============================================================================

class TileAreas(pya.TileOutputReceiver):

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = value


# A window is four tiles of one grid. The grid from the chip origin serves
# the regular windows, one shifted grid each the flush row, column and
# corner.
def grid_areas(layer, datatypes, origin):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(origin.x, origin.y)
    processor.frame = pya.DBox(origin.x, origin.y, chip_box.right, chip_box.top)
    processor.input("drawn", layout, top.cell_index(), layout.layer(layer, 0))
    for number, datatype in enumerate(datatypes):
        processor.input("extra%d" % number, layout, top.cell_index(),
                        layout.layer(layer, datatype))
    processor.input("slit", layout, top.cell_index(), layout.layer(layer, SLIT))
    processor.var("chip", chip)
    material = TileAreas()
    inside = TileAreas()
    processor.output("material", material)
    processor.output("inside", inside)
    union = " + ".join(["drawn"] + ["extra%d" % number for number in range(len(datatypes))])
    processor.queue("_output(material, (_tile & chip & ((%s) - slit)).area);"
                    "_output(inside, (_tile & chip).area);" % union)
    processor.execute("density_map")
    return material.areas, inside.areas


origins = {(chip_box.left, chip_box.bottom)}
if backup_x is not None:
    origins.add((backup_x, chip_box.bottom))
if backup_y is not None:
    origins.add((chip_box.left, backup_y))
if backup_x is not None and backup_y is not None:
    origins.add((backup_x, backup_y))

results = []
step = int(round(STEP / dbu))
for name, layer, datatypes, window_limits, global_limits in LAYERS:
    tiles = {}
    chip_material = 0.0
    for x, y in origins:
        material, inside = grid_areas(layer, datatypes, pya.DPoint(x, y))
        tiles[(x, y)] = (material, inside)
        if (x, y) == (chip_box.left, chip_box.bottom):
            chip_material = sum(material.values())

    low, high = global_limits
    ratio = chip_material / chip.area()
    status = "low" if low and ratio < low else "high" if high and ratio > high else "ok"
    results.append((name, "global", chip_box.left, chip_box.bottom, chip_box.right,
                    chip_box.top, ratio, low, high, status))
    if window_limits is None:
        continue

    low, high = window_limits
    for x in x_starts:
        for y in y_starts:
            origin_x = x if x == backup_x else chip_box.left
            origin_y = y if y == backup_y else chip_box.bottom
            material, inside = tiles[(origin_x, origin_y)]
            ix = int(round(x / dbu))
            iy = int(round(y / dbu))
            corners = [(ix, iy), (ix + step, iy), (ix, iy + step), (ix + step, iy + step)]
            area = sum(inside.get(corner, 0.0) for corner in corners)
            ratio = sum(material.get(corner, 0.0) for corner in corners) / area
            status = "low" if ratio < low else "high" if ratio > high else "ok"
            results.append((name, "window", x, y, x + WINDOW, y + WINDOW, ratio, low, high, status))

# ============================================================================
# Table
# ============================================================================

# Keep-out from the no-fill marks on the top cell, unless given
keepout = pya.DBox()
if "box" in globals():
    keepout = pya.DBox(*(float(value) for value in box.split()))
else:
    index = layout.find_layer(160, 0)
    if index is not None:
        keepout = pya.Region(top.shapes(index)).bbox().to_dtype(dbu)

with open(output + ".csv", "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["layer", "kind", "x0_um", "y0_um", "x1_um", "y1_um",
                     "density_pct", "min_pct", "max_pct", "status", "keepout_pct"])
    for name, kind, x0, y0, x1, y1, ratio, low, high, status in results:
        area = pya.DBox(x0, y0, x1, y1)
        shared = area & keepout
        writer.writerow([name, kind, "%.1f" % x0, "%.1f" % y0, "%.1f" % x1, "%.1f" % y1,
                         "%.2f" % (100 * ratio),
                         "" if low is None else "%.0f" % (100 * low),
                         "" if high is None else "%.0f" % (100 * high), status,
                         "%.1f" % (0.0 if shared.empty() else 100 * shared.area() / area.area())])

print("%-10s %8s %8s %8s %6s" % ("layer", "global", "worst", "window", "fails"))
for name, layer, datatypes, window_limits, global_limits in LAYERS:
    rows = [row for row in results if row[0] == name]
    overall = rows[0]
    windows = rows[1:]
    if windows:
        worst = min(windows, key=lambda row: row[6])
        print("%-10s %7.2f%% %7.2f%% %8s %6d"
              % (name, 100 * overall[6], 100 * worst[6], "%.0f,%.0f" % (worst[2], worst[3]),
                 sum(row[9] != "ok" for row in windows)))
    else:
        print("%-10s %7.2f%% %8s %8s %6s" % (name, 100 * overall[6], "-", "-", "-"))

# ============================================================================
# Picture
# ============================================================================

# Each panel shows a layer. A regular window is drawn as the 400 um square
# at its centre, so that the squares tile the chip, and the flush row and
# column fill the strip left at the top and right edge.
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("density_map")

OK_LAYER      = picture.layer(1, 0)
MARGINAL      = picture.layer(2, 0)
FAIL_LAYER    = picture.layer(3, 0)
OUTLINE       = picture.layer(10, 0)
KEEPOUT_LAYER = picture.layer(11, 0)
MACRO_LAYER   = picture.layer(12, 0)
IO_LAYER      = picture.layer(13, 0)
LABEL_LAYER   = picture.layer(20, 0)

# Floorplan from the top cell's single instances: IO cells by their kit
# names, blocks by size, leaving out the seal ring and fill holders.
io_boxes = []
macro_boxes = []
for instance in top.each_inst():
    if instance.size() > 1:
        continue
    name = instance.cell.name
    outline = instance.dbbox()
    if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner"):
        io_boxes.append(outline)
    elif outline.width() > 100 and outline.height() > 100 and not name.startswith("sg13g2_") \
            and outline.area() < chip_box.area() / 4:
        macro_boxes.append(outline)

# Panels go three to a row, top row first.
pitch_x = 1.1 * chip_box.width()
pitch_y = 1.15 * chip_box.height()
mapped = [entry for entry in LAYERS if entry[3] is not None]
columns = min(3, len(mapped))
rows = (len(mapped) + columns - 1) // columns
for panel, (name, layer, datatypes, window_limits, global_limits) in enumerate(mapped):
    shift = pya.DVector((panel % columns) * pitch_x, -(panel // columns) * pitch_y)

    shapes = canvas.shapes(OUTLINE)
    shapes.insert(pya.DPath([pya.DPoint(chip_box.left, chip_box.bottom) + shift,
                             pya.DPoint(chip_box.right, chip_box.bottom) + shift,
                             pya.DPoint(chip_box.right, chip_box.top) + shift,
                             pya.DPoint(chip_box.left, chip_box.top) + shift,
                             pya.DPoint(chip_box.left, chip_box.bottom) + shift], 4.0))
    for outline in io_boxes:
        canvas.shapes(IO_LAYER).insert(outline.moved(shift))
    for outline in macro_boxes:
        canvas.shapes(MACRO_LAYER).insert(outline.moved(shift))
    if not keepout.empty():
        canvas.shapes(KEEPOUT_LAYER).insert(keepout.moved(shift))

    last_x = x_starts[-2] if backup_x is not None else x_starts[-1]
    last_y = y_starts[-2] if backup_y is not None else y_starts[-1]
    high_x = last_x + WINDOW / 2 + STEP / 2
    high_y = last_y + WINDOW / 2 + STEP / 2
    for row in results:
        if row[0] != name or row[1] != "window":
            continue
        x0, y0, ratio, low, status = row[2], row[3], row[6], row[7], row[9]
        centre_x = x0 + WINDOW / 2
        centre_y = y0 + WINDOW / 2
        left, right = centre_x - STEP / 2, centre_x + STEP / 2
        bottom, top_edge = centre_y - STEP / 2, centre_y + STEP / 2
        if x0 == backup_x:
            left, right = high_x, chip_box.right
        if y0 == backup_y:
            bottom, top_edge = high_y, chip_box.top
        square = pya.DBox(left, bottom, right, top_edge).enlarged(-6.0, -6.0)
        if status != "ok":
            target = FAIL_LAYER
        elif ratio < low + 0.05:
            target = MARGINAL
        else:
            target = OK_LAYER
        canvas.shapes(target).insert(square.moved(shift))
        label = pya.DText("%.1f" % (100 * ratio), pya.DTrans(square.center() + shift))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        canvas.shapes(LABEL_LAYER).insert(label)

    overall = [row for row in results if row[0] == name][0]
    title = pya.DText("%s  global %.1f%%  (red: outside %.0f..%.0f%%, orange: within 5 points of the minimum)"
                      % (name, 100 * overall[6], 100 * window_limits[0], 100 * window_limits[1]),
                      pya.DTrans(pya.DPoint(chip_box.left, chip_box.top + 0.04 * chip_box.height()) + shift))
    canvas.shapes(LABEL_LAYER).insert(title)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")

STYLE = [
    # layer          fill      frame     pattern  line width
    (OK_LAYER,       0x9fd89f, 0x9fd89f, 0,       1),
    (MARGINAL,       0xf5c46b, 0xf5c46b, 0,       1),
    (FAIL_LAYER,     0xf07070, 0xf07070, 0,       1),
    (IO_LAYER,       0x808080, 0x606060, 1,       1),
    (MACRO_LAYER,    0x3050c0, 0x3050c0, 1,       2),
    (KEEPOUT_LAYER,  0x000000, 0x000000, 5,       2),
    (OUTLINE,        0x000000, 0x000000, 0,       1),
    (LABEL_LAYER,    0x000000, 0x000000, 1,       1),
]
for index, fill, frame, pattern, width in STYLE:
    info = picture.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(output + ".png", 900 * columns, int(900 * rows * pitch_y / pitch_x))

print("density_map: %s.csv, %s.png, %.0f s" % (output, output, time.time() - start))

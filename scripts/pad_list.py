# ----------------------------------------------------------------------------
# pad_list.py
# Pad list and bond diagram from the final database
# ----------------------------------------------------------------------------

# Runs under openroad -python, the one interpreter here that has both odb
# and klayout.

import os
import sys
import textwrap

import klayout.db as kdb
import klayout.lay as lay
import odb

SIDES = ("west", "south", "east", "north")
DOMAINS = {"VDD": "core", "VSS": "core", "IOVDD": "IO", "IOVSS": "IO"}
BOND_PREFIX = "IO_BOND_"
PADS_PER_SIDE = 24


def fail(message):
    sys.stderr.write(f"pad_list: {message}\n")
    sys.exit(1)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


# ============================================================================
# Pads from the database
# ============================================================================

def read_pads(block):
    die = block.getDieArea()
    width = microns(die.dx(), block)
    height = microns(die.dy(), block)
    pads = []
    for bond in block.getInsts():
        if not bond.getName().startswith(BOND_PREFIX):
            continue
        pad = block.findInst(bond.getName()[len(BOND_PREFIX):])
        if pad is None:
            fail(f"{bond.getName()} has no pad cell")
        box = bond.getBBox()
        x = microns(box.xMin() + box.xMax(), block) / 2
        y = microns(box.yMin() + box.yMax(), block) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)

        nets = [term.getNet() for term in bond.getITerms() if term.getNet() is not None]
        if len(nets) != 1:
            fail(f"{bond.getName()} is on {len(nets)} nets")
        net = nets[0]
        if net.getSigType() in ("POWER", "GROUND"):
            direction = "supply"
            domain = DOMAINS.get(net.getName())
        else:
            port = block.findBTerm(net.getName())
            if port is None:
                fail(f"{bond.getName()} is on {net.getName()}, which is no port")
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(port.getIoType(), port.getIoType().lower())
            supply = pad.findITerm("iovdd")
            domain = DOMAINS.get(supply.getNet().getName()) if supply and supply.getNet() else None
        if domain is None:
            fail(f"{pad.getName()} is in no known supply domain")

        pads.append({
            "side": side, "x": x, "y": y, "signal": net.getName(), "direction": direction,
            "cell": pad.getMaster().getName(), "domain": domain, "instance": pad.getName(),
            "size": microns(box.getDX(), block),
        })
    return width, height, pads


# Counter-clockwise from the north end of the west side
def number_pads(pads):
    order = {
        "west": lambda pad: -pad["y"],
        "south": lambda pad: pad["x"],
        "east": lambda pad: pad["y"],
        "north": lambda pad: -pad["x"],
    }
    numbered = []
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=order[side])
        if len(row) != PADS_PER_SIDE:
            fail(f"{len(row)} bond pads on the {side} side, {PADS_PER_SIDE} expected")
        numbered.extend(row)
    for number, pad in enumerate(numbered, start=1):
        pad["number"] = number
    return numbered


def read_keepout(block):
    for blockage in block.getBlockages():
        if blockage.getMaxDensity() == 0.0:
            box = blockage.getBBox()
            return tuple(microns(value, block) for value in
                         (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    fail("no keep-out blockage in the database")


# ============================================================================
# Pad list
# ============================================================================

def write_list(path, source, width, height, pads, image):
    bond_size = pads[0]["size"]
    header = ("No.", "Side", "Signal", "Dir.", "Cell", "Domain", "X, µm", "Y, µm")
    rows = [(str(pad["number"]), pad["side"], f"``{pad['signal']}``", pad["direction"],
             f"``{pad['cell']}``", pad["domain"], f"{pad['x']:.1f}", f"{pad['y']:.1f}")
            for pad in pads]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * size for size in widths)

    def line(cells):
        return "  ".join(cell.ljust(size) for cell, size in zip(cells, widths)).rstrip()

    title = "Hingeback-MAP: Pad List"
    overline = "=" * (len(title) + 3)
    introduction = (
        f"The die is {width:,.0f} by {height:,.0f} µm and carries {len(pads)} bond pads of "
        f"{bond_size:.0f} by {bond_size:.0f} µm, {PADS_PER_SIDE} on each side. The pads are "
        "numbered counter-clockwise, seen from above, from the pad at the north end of the "
        "west side. Bond pad centres are given in die coordinates, with the origin at the "
        "south-west corner of the die. The IO domain is supplied by ``IOVDD`` and ``IOVSS`` "
        "(3.3 V) and the core domain by ``VDD`` and ``VSS`` (1.2 V).")
    generated = (
        "This list and the bond diagram are generated by ``scripts/pad_list.py`` "
        "(``make pad-list``) from the final database. The pads are given in the following table.")
    diagram = (
        "The bond diagram is shown in the following figure. The hatched square is the "
        "process monitor keep-out.")
    text = [overline, title, overline, "",
            f".. Generated by scripts/pad_list.py (make pad-list) from {source}", "",
            "1 Pads", "======", "",
            textwrap.fill(introduction, 78), "", textwrap.fill(generated, 78), "",
            rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, "", "2 Bond diagram", "==============", "",
             textwrap.fill(diagram, 78), "",
             f".. image:: {image}", "   :width: 100%", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# ============================================================================
# Bond diagram
# ============================================================================

def um(value):
    return int(round(value * 1000))


def label(shapes, string, x, y, halign, valign):
    text = kdb.Text(string, kdb.Trans(kdb.Vector(um(x), um(y))))
    text.halign = halign
    text.valign = valign
    shapes.insert(text)


def draw_diagram(path, width, height, pads, keepout, block):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bond_diagram")
    layers = {name: layout.layer(number, 0, name) for number, name in
              enumerate(("die", "core", "keepout", "pad", "bond", "leader", "text"), start=1)}

    top.shapes(layers["die"]).insert(kdb.Box(0, 0, um(width), um(height)))
    core = block.getCoreArea()
    top.shapes(layers["core"]).insert(kdb.Box(
        um(microns(core.xMin(), block)), um(microns(core.yMin(), block)),
        um(microns(core.xMax(), block)), um(microns(core.yMax(), block))))
    top.shapes(layers["keepout"]).insert(kdb.Box(*(um(value) for value in keepout)))
    keepout_label = (f"process monitor keep-out\n({keepout[0]:g}, {keepout[1]:g}) to\n"
                     f"({keepout[2]:g}, {keepout[3]:g})")
    label(top.shapes(layers["text"]), keepout_label, (keepout[0] + keepout[2]) / 2,
          (keepout[1] + keepout[3]) / 2, kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignCenter)

    for pad in pads:
        instance = block.findInst(pad["instance"])
        box = instance.getBBox()
        top.shapes(layers["pad"]).insert(kdb.Box(
            um(microns(box.xMin(), block)), um(microns(box.yMin(), block)),
            um(microns(box.xMax(), block)), um(microns(box.yMax(), block))))
        half = pad["size"] / 2
        x, y = pad["x"], pad["y"]
        top.shapes(layers["bond"]).insert(kdb.Box(um(x - half), um(y - half), um(x + half), um(y + half)))
        label(top.shapes(layers["text"]), str(pad["number"]), x, y,
              kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignCenter)

        # North and south names are staggered over three rows to clear their neighbours.
        row = (pad["number"] - 1) % 3
        if pad["side"] == "west":
            anchor, align, valign = (-40, y), kdb.HAlign.HAlignRight, kdb.VAlign.VAlignCenter
        elif pad["side"] == "east":
            anchor, align, valign = (width + 40, y), kdb.HAlign.HAlignLeft, kdb.VAlign.VAlignCenter
        elif pad["side"] == "north":
            anchor, align, valign = ((x, height + 50 + 55 * row), kdb.HAlign.HAlignCenter,
                                     kdb.VAlign.VAlignBottom)
        else:
            anchor, align, valign = ((x, -50 - 55 * row), kdb.HAlign.HAlignCenter,
                                     kdb.VAlign.VAlignTop)
        if pad["side"] in ("north", "south"):
            edge = y + half if pad["side"] == "north" else y - half
            top.shapes(layers["leader"]).insert(kdb.Path(
                [kdb.Point(um(x), um(edge)), kdb.Point(um(x), um(anchor[1]))], um(2)))
        label(top.shapes(layers["text"]), pad["signal"], *anchor, align, valign)

    title = (f"Hingeback-MAP bond diagram, die {width:,.0f} x {height:,.0f} um, "
             f"pads numbered counter-clockwise from the north end of the west side")
    label(top.shapes(layers["text"]), title, width / 2, height + 300,
          kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignBottom)

    view = lay.LayoutView()
    settings = (("background-color", "#ffffff"), ("grid-visible", "false"),
                ("text-visible", "true"), ("text-lazy-rendering", "false"),
                ("text-point-mode", "false"))
    for key, value in settings:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {
        "die": ("#000000", "#ffffff", 1, 3), "core": ("#9a9a9a", "#ffffff", 1, 1),
        "keepout": ("#c0392b", "#e6a096", 5, 2), "pad": ("#b0b0b0", "#e4e4e4", 0, 1),
        "bond": ("#7a5a00", "#f3c94a", 0, 1), "leader": ("#7a7a7a", "#7a7a7a", 0, 1),
        "text": ("#000000", "#000000", 1, 1),
    }
    for name, (frame, fill, pattern, line_width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(name) + 1}/0"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.set_config("text-color", "#000000")

    margin = 560
    box = kdb.DBox(-margin, -margin, width + margin, height + margin)
    view.zoom_box(box)
    view.save_image_with_options(path, 4200, 4200, 0, 1, 0.6, box, False)


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python scripts/pad_list.py FINAL.odb LIST.rst DIAGRAM.png")
    source, list_path, image_path = sys.argv[1:]

    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    width, height, pads = read_pads(block)
    pads = number_pads(pads)
    keepout = read_keepout(block)

    image = os.path.relpath(image_path, os.path.dirname(os.path.abspath(list_path)))
    write_list(list_path, source, width, height, pads, image)
    draw_diagram(image_path, width, height, pads, keepout, block)
    print(f"pad_list: {len(pads)} pads written to {list_path} and {image_path}")


if __name__ == "__main__":
    main()

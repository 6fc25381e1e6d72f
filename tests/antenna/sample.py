# ----------------------------------------------------------------------------
# sample.py
# A small layout for the strict antenna check's own test
# ----------------------------------------------------------------------------
#
# An inverter whose input carries a Metal1 wire 400 um long and 0.33 um
# wide: about 132 um2 of metal on the input's 0.2418 um2 of gate, a ratio of
# about 546 against the limit of 200. With mode=good a diode cell joins the
# wire on Metal1, which protects the gate at every layer.
#
# Run with: klayout -b -r sample.py -rd mode=bad|good -rd output=FILE.gds
# The kit's cell GDS is read at run time from PDK_ROOT.

import os

import pya

mode = globals().get("mode", "bad")
if mode not in ("bad", "good"):
    raise SystemExit(f"sample.py: mode {mode} is neither bad nor good")
cells_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = pya.Layout()
layout.read(cells_gds)
layout.dbu = 0.001
top = layout.create_cell("sample")
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise SystemExit("sample.py: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
if mode == "good":
    top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(-20.0, 0)))

# Metal1 (8/0) from the inverter's input pin (0.31 to 0.625 by 1.52 to
# 1.85, the cell's LEF) 400 um to the west
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(-400.0, 1.52, 0.625, 1.85))

layout.write(output)
print(f"sample.py: {mode} sample written to {output}")

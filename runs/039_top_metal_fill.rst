039 Metal fill of the top
=========================

Run 018 failed the kit's density rules after the kit's metal fill: Metal2
covered 34.52% of the die against at least 35% (M2.j), and 42 windows of
800 µm held less than 25% of Metal1 to Metal5 (4, 13, 13, 9 and 3 on the
five layers, MnFil.h).

The windows were mapped against the floorplan with ``density_map.py``,
which matched the kit's deck window for window on run 018. Every failing
window lay in the core, none at the ring's corners: the pad cells held 47
to 83% and the bond pad strip 49 to 52%, while the standard-cell core sat
at 23 to 28% and the slices at 18.7% (Metal2) and 17.9% (Metal3). The
window over the keep-out failed on all five layers, because 22% of it is
the empty keep-out and 18% is SRAM. The kit's fill keeps 0.42 µm from drawn
metal and places squares on a fixed grid (3.5 µm at a 5 µm pitch on Metal1
and Metal2, 4 µm at 6 µm above, then 1 µm squares), which fit few of the
narrow gaps between routed wires. In one core window 53.5% of the area was
free space at least 1 µm wide, and the kit added 8.9% of Metal2 to 9.6%
drawn.

``fill_metal.py`` now fills Metal1 to Metal5 in 100 µm tiles, each up to a
target share of drawn metal and fill, with squares of 4, 2 and 1 µm placed
largest first on the 5 nm grid. It keeps 0.6 µm between squares, 0.425 µm
from drawn metal, pins and no-fill marks and 1.005 µm from TRANS, fills
only inside the seal ring, and leaves the keep-out and the bond pads empty.
The kit's filler still fills TopMetal1 and TopMetal2. The targets are given
in the following table.

==================  ===========  ================================================
layer               base target  within 400 µm of the keep-out or a ring corner
==================  ===========  ================================================
Metal1, Metal2      45%          50%
Metal3 to Metal5    40%          45%
==================  ===========  ================================================

No square pattern covers more than 64% of the open area, which keeps every
window at or below 58% and every layer at or below 49.5% on run 018's
layout. A first version placed 5,752 squares off the manufacturing grid
and was corrected before the final GDS was made. On run 018's layout the
kit's density deck then found no violation (Metal2 at 42.41% of the die).

The final GDS of the frozen chip (run 037) was mapped in the same way. Its
window densities are summarized in the following table; 36 windows were
read per layer, and no window or layer lies outside 25 to 75% or 35 to 60%.

========  ===========  =============  ============  ==========================
layer     die (%)      worst window   at (µm)       worst keep-out window (%)
========  ===========  =============  ============  ==========================
Metal1    44.72        36.03          0, 0          36.03
Metal2    41.78        31.41          1200, 800     32.01
Metal3    48.18        32.17          1200, 800     32.52
Metal4    50.62        37.18          1200, 1200    38.23
Metal5    51.20        38.78          400, 400      38.78
========  ===========  =============  ============  ==========================

Sign-off's DRC of the same GDS is in run 038. The fill adds floating metal
whose coupling the flow's extraction does not include, so the timing of
runs 037 and 038 does not count it.
